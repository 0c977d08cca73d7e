Release 1.0
===========

Release 1.0 is cut from run r11h: the flow of commit 91d1cab from the region-
ordered scan chains' placement, with the ECO stage routing every net again
(record ``runs/r11_clock_first.rst``). The release database was built stage
by stage, and ``make`` then found every stage up to date by its keys. On that
database these were run:

* ``make signoff``: the hand-off views, a full sign-off run and the project's
  own scripts. The sign-off run failed only on the two hold rows of
  ``signoff/pending``, under which nothing failed any more::

      SIGNOFF FAIL tsi (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

* ``make signoff-command SIGNOFF_ARGS=--record`` with those rows removed,
  which wrote ``runs/signoff.csv``::

      SIGNOFF PASS tsi: 30 passed; not applicable: frozen, levels, faults, record

* ``make handoff handoff-update`` and ``make handoff-compare``: the committed
  views match the built ones (sign-off's rebuilt check, 9 of 9), and all 108
  timing model figures agree with the block within 5.6 ps.
* ``make trunk-plan``, ``make integration-tables`` and ``make clock-picture``
  regenerated ``doc/trunk_plan.rst``, the integration tables and
  ``runs/clock_tree.png``.
* ``flow/path_excerpts.py build/signoff/tsi/timing runs/r11h_paths.txt``
  wrote the worst setup and hold path of each mode and corner, over all path
  groups, from the recorded run's reports. The excerpts first committed with
  the release held each report's first group instead, which in func are
  recovery and removal checks, and were written again.

Both sign-off lines are copied from the runs' console logs. The worst paths
agree with the recorded run's slack figures:

=====  =====  ===============  ==========  ==========
Check  Mode   Corner           Slack (ns)  Path group
=====  =====  ===============  ==========  ==========
setup  func   slow_1p08V_125C  +0.173      clk_core
setup  func   typ_1p20V_25C    +2.831      clk_core
setup  func   fast_1p32V_m40C  +3.231      clk_core
setup  shift  slow_1p08V_125C  +3.583      path delay
setup  shift  typ_1p20V_25C    +4.052      path delay
setup  shift  fast_1p32V_m40C  +4.336      path delay
hold   func   slow_1p08V_125C  +0.080      clk_core
hold   func   typ_1p20V_25C    +0.113      clk_core
hold   func   fast_1p32V_m40C  +0.055      clk_core
hold   shift  slow_1p08V_125C  +0.331      clk_scan
hold   shift  typ_1p20V_25C    +0.146      clk_scan
hold   shift  fast_1p32V_m40C  +0.051      clk_scan
=====  =====  ===============  ==========  ==========

In shift, setup is set by the reset inputs' max-delay paths (``rst_core_n``
into ``u_ring.u_core_reset_sync``), not by a clk_scan path.

The project's scripts passed clock slew, scan shift, four-state reset, gate
monitor, TopMetal2 and utilization, and the clock script missed two targets::

    clock_tree: ok   insertion delay 2.660 ns at most 2.7 ns (u_decoder.pointer_word[44]$_DFF_P_/CLK, 0 pins over)
    clock_tree: FAIL skew 0.619 ns at most 0.6 ns (arrivals 2.041 to 2.660 ns)
    clock_tree: FAIL regional gate clock pins within 165 ps of each other, at most 150 ps
    clock_tree: ok   91.3 % of clk_core flops behind the gates (6676 of 7311), at least 85 %

Both misses stand in ``signoff/pending``, so the block is not signed off and
``signoff run --release`` was not run. ``make handoff-check`` read every
release view back (LEF and netlists in OpenROAD, Liberty in OpenSTA and
Yosys). CI (``make ci``) passed all five steps on a clean clone of the
release commit.
