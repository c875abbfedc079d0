====================
Block report scripts
====================

``scripts/block_reports.py`` judges a stage database of ``wcp`` against the hold, clock tree and cell targets of the specification (section Timing). It runs the OpenROAD sessions below, reads every line they print and writes ``hold.rpt``, ``clocks.rpt``, ``cells.rpt``, ``hold_buffers.rpt`` and ``reports.json`` into the output folder. It also writes the hold and clock report of the block (the document Hold and clock report) as reStructuredText. It returns nonzero when any report fails, after everything is written.

Sessions
========

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - session
     - script
     - work
   * - one per corner (SS, TT, FF) and mode (func, shift)
     - ``flow/report_hold.tcl``, which sources ``flow/report_clocks.tcl``
     - clock arrivals at the sinks, hold slack and, at SS, setup slack. The SS func session also traces the hold buffers to their sources and searches the setup paths through them.
   * - ``cells``
     - ``flow/report_cells.tcl``
     - cell classes, threshold voltages, hold buffers and core area, from the database alone

Each timing session loads one corner only, because with several corners loaded the fast corner's delays mix with the slow corner's. At most two sessions run at once, each with ``FLOW_THREADS`` threads (2 by default). The func mode reads ``constraints/wcp_func.sdc`` and ``constraints/wcp_func_scan.sdc``, and the shift mode ``constraints/wcp_shift.sdc``.

Parasitics come from the SPEF given by ``--spef``. It is read before the SDC, so that the mean clock arrivals of the SDC see the wires, and again after it, because a load set by the SDC is timed wrongly until the SPEF is read again. Without ``--spef`` the parasitics are estimated from the placement, and every report says so. A SPEF that names an object missing from the database, or leaves a loaded net unannotated, fails the session.

Clocks are propagated when the database holds a clock tree, which is taken to be the case when no net at a clock sink drives more than 64 sinks. Before the tree the clocks are ideal and the clock report fails.

The sessions read the constraints as delivered and add or remove nothing. In shift, ``scan_en`` carries no case analysis and is timed as a shift input (0 and 5,500 ps at the mean ``scan_clk`` arrival). OpenSTA passes no clock edge through an ICG whose SE input is held at 1 by case analysis, which would leave every gated register unclocked, so a shift session fails when ``scan_en`` carries a case.

Failures
========

A report fails whenever its figures are incomplete: a session that crashes or times out, a missing database or SPEF, a line of session output that is neither a record nor an OpenROAD banner, information or warning message, a missing or repeated section, and a database or SPEF rewritten while the sessions run. The session logs are kept as ``report_CORNER_MODE.log`` and ``report_cells.log``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - pass rule
   * - hold slack
     - no failing endpoint in any path group at SS, TT or FF in func or shift
   * - hold buffer area
     - at most 10% of the standard-cell area, and the buffers traced by source add up to the count of the cells session
   * - clock trees
     - present, every sink receives exactly one clock of the mode, skew at most 80 ps and insertion delay at most 350 ps for each domain in func and over all ``scan_clk`` sinks in shift, at every corner
   * - SLVT share
     - at most ``slvt_share_max`` of ``flow/settings.tcl`` of the standard cells

Setup slack, the clock slew at TT and the utilization are listed and not judged here, because the sign-off and the floorplan check judge them.

Method
======

Hold slack is taken over every min-delay check (hold, removal and clock gating). Skew and insertion delay come from the late arrival at every register and macro clock pin for the rising and the falling source edge, and the worse edge is listed. ``report_clock_skew`` is not used, because it gives the worst pair of registers with a data path between them and adds uncertainty and CRPR, while the targets bound the spread of the whole tree.

Hold buffers are the instances that ``repair_timing -hold`` names ``hold`` followed by a number (``--hold-buffer-pattern`` replaces the pattern), together with every instance of the delay cells that the flow frees for hold repair alone (``hold_buffers`` in ``flow/settings_layout.tcl``). The standard-cell area counts every cell except taps, fillers, decaps and macros, hold buffers included.

Each hold buffer is traced upstream to the driver of its chain and downstream to the chain's final loads, through other hold buffers and through plain ``BUFx`` buffers. The first matching rule gives its source: the capture bus (driven by ``cap_data``, ``cap_valid`` or ``cap_trig``), the macros (a macro pin as driver or load), shift (a ``scan_in`` or ``scan_out`` port, an SI pin, a lockup latch or the ``scan_out`` gate as driver or load), and other. The worst setup slack at SS in func is then searched through the output pins of the buffers of each source.

Running
=======

.. code-block:: sh

   make reports
   python3 scripts/block_reports.py --db build/wcp/cts.odb --out /tmp/reports --doc /tmp/reports/reports.rst

``make reports`` reads ``final.odb`` and ``final.spef`` and writes the document to ``doc/reports.rst``. ``RUN=NAME`` names the run in it, and otherwise the name of the output folder is used. The first lines of the document give the database, the SPEF and the git commit that produced it. The document is written only when all three reports run. ``--doc`` moves it, and an empty ``--doc`` leaves it out.

``--reports`` selects some of ``hold``, ``clocks`` and ``cells``. ``--limit NAME=VALUE`` tightens one target (``hold_slack_ps``, ``hold_buffer_share``, ``skew_ps``, ``insertion_ps``, ``slvt_share``) so that its check can be seen to fail, and refuses a value that loosens it.

Run excerpts
============

``scripts/run_excerpts.py`` (``make excerpts RUN=NAME [COMMIT=ID]``) writes ``runs/excerpts_NAME.rst`` from the build folder once the finish stage and ``make reports`` have run. It lists the worst setup path of each path group from ``final_paths.rpt`` (SS, extracted), the worst hold path of each mode and corner from the ``hold_paths_CORNER_MODE.rpt`` files, and the clock arrival table of ``clocks.rpt``. For each path it gives the start and end points, the group, the arrival and required times and the slack. A missing report, a path without a slack line, a report without a path, or a clock report without its table or result line stops the script, and then nothing is written. Both of the first two cases were tried on a copy of a build folder with one hold report removed and another cut short, and each stopped the script.
