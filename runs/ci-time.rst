CI run time
===========

``.ci/run`` calls ``make ci``, which runs ``scripts/ci.sh``. Two runs from a
clean clone with an empty ``HOME`` are compared here: commit 0f6ab17, which
passed with ``ci: 6 passed, 0 failed`` in 2625 s, and commit 7404cb2, which
passed with ``ci: 4 passed, 0 failed`` in 2589 s. Both shared the machine with
other flow runs. The later run recorded the load. The one-minute load average
was 4.5 at its start, rose to between 16 and 24 within ten minutes, and was
18.2 at its end, on 15 cores. The load of the earlier run was not recorded.
The RTL differs as well (105,616 and 108,242 cells at synthesis). Both runs
are over the 20 minutes aimed at.

Where the time goes
-------------------

Stage times are taken from the modification times of the flow's stage logs,
the signoff reports and the ``ci:`` lines that ``scripts/ci.sh`` now prints
for each step.

.. code-block:: text

   ci: started 2026-12-21T19:48:46Z,  19:48:46 up  7:34,  0 users,  load average: 4.48, 1.66, 1.66
   ci: ended 2026-12-21T20:31:55Z,  20:31:55 up  8:18,  0 users,  load average: 18.22, 18.47, 17.99
   ci: flow took 2276 s, ended at 2276 s
   ci: scan took 191 s, ended at 2467 s
   ci: early took 313 s, ended at 2589 s
   ci: function took 1216 s, ended at 1216 s

.. list-table::
   :header-rows: 1

   * - step
     - 0f6ab17 (s)
     - 7404cb2 (s)
   * - synthesis (ABC alone)
     - 487 (328)
     - 579 (343)
   * - floorplan
     - 55
     - 88
   * - scan cell swap
     - 38
     - 78
   * - taps and power grid
     - 304
     - 448
   * - global placement
     - 1049
     - 976
   * - spare cells
     - 36
     - 38
   * - scan stitching
     - 53
     - 57
   * - floorplan and chain check
     - 10
     - 12
   * - flow in all (``ci-flow took``)
     - 2034
     - 2276
   * - early sign-off run
     - 470
     - 313, beside the shift check
   * - scan shift check
     - 103
     - 191, beside the early run
   * - SLVT share and reset check
     - 17
     - not run
   * - lock, design, bench, coverage and mutants, beside the flow
     - 913
     - 1216
   * - ``.ci/run``
     - 2625
     - 2589

The flow sets the run time. Global placement takes 38% of the later run,
synthesis 22% (ABC maps the flat netlist on one core for 343 s) and the grid
stage 17%. The RTL checks are not on the critical path: the mutants take most
of their time (1213 s), and they run beside synthesis and the grid stage,
which use one core for most of their time, and end as global placement
starts. Giving them fewer jobs would push them into global placement.

Before the change the early run took its nine mode and corner timing runs
four at a time and then the three audit runs two at a time, and the shift
check, the SLVT share and the reset check followed it one by one. The early
run now has nine jobs and the shift check runs beside it, so the part after
the flow fell from 590 s to 313 s even under the heavier load. The SLVT share
and the four-state reset check are not among the checks that CI must run, so
only ``make signoff`` runs them. Caching stage results does not apply, because
CI starts from an empty build. The flow cannot stop earlier, because the
floorplan and chain check and the early run need the chains, which are
stitched after global placement and the spare cells.

The steps are given at most 14 threads or jobs at once: the flow's eight
beside the RTL checks' six, then the early run's nine beside the shift check's
four.

The gain after the flow was taken up by the slower flow. The floorplan, scan
swap and grid stages took longer under the heavier load, and each of them
starts by reading the Liberty files. In a one-thread OpenROAD session at a load
of about 23, ``read_libraries`` of ``flow/common.tcl`` (SS and FF) took 60 to
64 s, and the same files of the SS corner alone 29 s.

Clean machine
-------------

The landing of commit ca06ada ran ``.ci/run`` from a clean checkout with an
empty ``HOME`` on a machine with no other run, and passed in 911 s (15 min
11 s), within the 20 minutes aimed at. Its step times were not kept, so the
split between flow, function and early run is known only from the loaded runs
above.

Open
----

- Under load the 20 minutes are not met. The flow alone took 34 and 38
  minutes in these runs. Most of it is global placement, synthesis and the grid stage, which
  CI runs exactly as ``make place`` does.
- The floorplan, scan swap, grid, spare-cell and stitching stages read the FF
  libraries as well, although they time nothing. Reading only the SS corner
  there would save about 30 s a stage at the load above. This changes the
  flow that sign-off builds and has not been tried.
- A lighter global placement in CI (without the routability or timing-driven
  passes) would save most of the time, as the variants in
  ``placement-trial.rst`` show, but CI would then no longer place as the flow
  does.
- Global placement in the later run diverged and went back to an earlier
  iteration (``Revert to iter:  785 overflow: 0.184``), as in the runs of
  ``timing-pipeline.rst``. It reported ``worst slack max -2.46`` and
  ``tns max -28.03`` (ps).
