Placement estimate against extraction
=====================================

The routed database of the third pass (commit 3805b95, ``5_2_route``) was
timed twice in one session by ``scripts/estimate_correlation.tcl``: first
with the placement estimate that the placement, tree and global-route
stages use for their repairs (the platform's layer resistance and
capacitance, clock wires at M5), then with the flow's own extraction of the
same wires. Every 25th signal net (4,850 nets) and the worst 300 endpoints
of each path group were compared. ``scripts/estimate_correlation.py``
summarizes the two tables and stops on a folder with fewer than 1,000 nets
or 50 endpoints, as it did on an empty folder.

Wire capacitance
----------------

.. list-table::
   :header-rows: 1

   * - pin span (um)
     - nets
     - estimated (fF)
     - extracted (fF)
     - extracted / estimated, median
     - mean
   * - 0 to 5
     - 3,479
     - 0.26
     - 0.25
     - 0.98
     - 0.99
   * - 5 to 20
     - 763
     - 1.87
     - 2.00
     - 1.08
     - 1.06
   * - 20 to 50
     - 380
     - 6.76
     - 8.07
     - 1.08
     - 1.18
   * - 50 to 100
     - 202
     - 11.82
     - 14.15
     - 1.13
     - 1.21
   * - over 100
     - 25
     - 19.42
     - 22.61
     - 1.15
     - 1.16

Short nets agree. Nets that span more than 20 um carry 8 to 21% more
capacitance when routed, because the router detours them and couples them
to their neighbours, which the estimate does not see.

Setup slack
-----------

Over the 600 worst setup endpoints of ``core_clk`` and the path-delay group,
the extracted slack is 5.3 ps worse than the estimate at the median (from
115.7 ps worse to 347.1 ps better for single endpoints). The worst endpoint
reads -68.2 ps on the estimate and -73.6 ps extracted. The global-route
estimate of the same pass read -128.9 ps inside its stage and -81.5 ps on
a fresh load of its database (``route-third.rst``), so the placement
estimate, evaluated on the final placement, is the closer of the two, and
the repairs at global routing aim about 50 ps too low on setup.

What follows and what was not done
----------------------------------

The placement-stage resistance and capacitance were not changed. A common
scale of 1.1 on signal capacitance would match the nets over 20 um but
overstate the short ones, which are three quarters of the nets. The
routed-database repair stage times on extraction instead, so that the last
repairs see the routed values. The clock nets were not part of the sample
(signal nets only). Resistance was not compared net by net.

Command::

    CORRELATION_DB=<build>/dtc/5_2_route.odb CORRELATION_SPEF=<build>/flow/5_2_route.spef \
      CORRELATION_DIR=<folder> openroad -exit -no_init -threads 1 scripts/estimate_correlation.tcl
    scripts/estimate_correlation.py <folder>
