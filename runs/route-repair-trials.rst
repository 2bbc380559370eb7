Routed repair: incremental routing trials
=========================================

The routed repair stage (``flow/route_repair.tcl``) must route again only
the nets that its repairs touch. Its first run on the routed database of the
third pass (commit 3805b95, ``route-third.rst``) found 2,180,168 violations
by 30% of the first detailed-routing iteration. Four trials on copies of the
same database looked for the cause, each at six or four threads, with the
detailed router stopped after its first iterations.

.. list-table::
   :header-rows: 1

   * - trial
     - what differed
     - first iteration
   * - 1
     - order of the ECO steps in ``signoff help closing``: incremental global
       route opened before the repairs, wires of every net whose pins changed
       or whose cells moved removed (5,267 nets, 2,594 wires), extraction in
       the same session
     - 0 violations at 10%, 1,507,229 at 20%, 2,177,405 at 30%; stopped
   * - 2
     - trial 1's edited database saved before detailed routing, guides of the
       122,734 nets that keep their wires cleared, so that only 5,455 nets
       had guides (43,215)
     - 1,507,602 at 20%, 5,575,280 at 100%; then 10,439 connectivity breaks
       on nets that were not edited, and the router stopped
   * - 3
     - the routed database read again, no extraction and no edit
     - 0 violations at 10%, 20%, 30% and 40%; stopped
   * - 5
     - trial 1's edits in a fresh session that read the SPEF written by
       trial 1 instead of extracting
     - 0 violations at 10%; the process was then ended by the kernel's
       out-of-memory killer (21 GB) while the release run's detailed route
       shared the machine, so the trial is not decided

Trial 2 shows that the kept wires themselves broke, not the routing of the
edited nets, and trial 3 that the database as stored is clean for the
router. What trials 1 and 2 share, and trial 3 lacks, is an extraction
(``extract_parasitics``) of the routed wires in the same session before the
detailed router ran. The stage was therefore split: ``flow/route_extract.tcl``
extracts the routed database and writes its SPEF in a session of its own,
and the repair session reads that file, opens the incremental global route,
makes every edit inside it, removes the wires of the changed nets, closes
the incremental route and runs the detailed router. Whether that is enough
rests on trial 5 run to the end, or on the release run's repair stage, and
has not been shown yet.

A fallback that routes every net again after the repair (trial 4) was run
as far as global routing: the repairs of the extracted database added or
resized 5,566 cells (27 port capture leaves lifted, 5,421 hold buffers at a
margin of 15 ps), and global routing from scratch ended without overflow
(1,679,809 um, 13 extra iterations), with setup -63.7 ps and hold -34.9 ps
on the global-route estimate. That estimate reads setup about 50 ps worse
than extraction on this design (``estimate-correlation.rst``). Detailed
routing of that fallback was not run, because it costs a whole detailed
route of about 95 minutes at twelve threads and 21 GB.
