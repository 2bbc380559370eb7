source flow/tree.tcl
load_tree_stage 5_6_swap.odb

# row fill
# Only plain fillers go in, since decap cells added after routing can break spacing to the
# signal wires. Each threshold flavour has its own fillers, because a gap takes the implant
# of the cells beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
report_stage final

save_stage 6_final.odb
