Autoharp-NAT runs
=================

Every run that decided something is listed here, failed ones too. Timing is at
the SS corner in the ``func`` mode, with the constraints' 5% derates and 25 ps
setup uncertainty. Until the clock tree exists, clocks are ideal. A figure marked
with * comes from a stage whose repair saw the tracker loop with 120 ps of extra
setup uncertainty (r04 from the trial scripts, the others from the flow), so its
worst slack may lie on a loop path that meets the plain constraints. The DRC
column counts the detailed router's violations. Area is standard cells without
taps and macros.

====  =======  ==============  ========  ========  =========  ========  =====  ==========  ===================================
Run   Commit   Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
====  =======  ==============  ========  ========  =========  ========  =====  ==========  ===================================
r01   fc8d4f3  synthesis       n/a       n/a       n/a        n/a       n/a    6,183       r01_first_synthesis.rst
r02   fc8d4f3  placement       -0.3      -0.3      not run    0         n/a    6,430       r02_first_placement.rst
r03   e1788dd  placement       +8.3      0         not run    0         n/a    6,706       r03_tracker_loop.rst
r04   fc8d4f3  global route    -36.2 *   -294 *    +4.3 SS    0         n/a    n/a         r04_first_clock_tree_and_route.rst
r05   1eac39b  placement       +7.3      0         not run    0         n/a    6,723       r05_spare_clocks_and_scan_ports.rst
r06   c66a1ee  clock tree      +1.4 *    0 *       +0.6 FF    n/a       n/a    n/a         r06_clock_tree.rst
r07   19dd9ae  detailed route  -58.3 *   -397 *    -127.4 FF  0         8,388  n/a         r07_first_detailed_route.rst
r08   c66a1ee  global route    -9.0 *    -18.7 *   -4.2 FF    0         n/a    n/a         r08_global_route_trial.rst
r09   9607e40  global route    +0.1 *    0 *       -47.2 FF   0         n/a    6,762       r09_grid_and_density.rst
r10   ad8e36b  detailed route  -67.9 *   -2,598 *  -66.2 FF   0         0      6,773       r10_first_clean_route.rst
r11   a42c109  GDS, sign-off   -33.2     -215.6    -61.3 FF   0         0      7,381       r11_first_full_pass.rst
r12   f7061cb  global route    +0.1 *    n/a       -1.8 SS    GRT-0116  n/a    n/a         r12_rails_ports_hold.rst
r13   9223176  GDS, sign-off   -35.9     -221.8    -6.1 FF    0         0      7,673       r13_closure_candidate.rst
r14   0d080a8  ECO, sign-off   +6.2      0         +1.0 FF    0         0      7,677       r14_eco_signoff.rst
r15   2c5e9aa  slew clean-up   -35.4 *   n/a       +4.7 FF    0         0      n/a         r15_slew_cleanup.rst
r16   708492e  ECO, sign-off   +5.8      0         +1.0 FF    0         0      7,677       r16_clean_signoff.rst
r17   9442c06  A0, respins     +5.8      0         +1.0 FF    0         0      7,677       r17_release.rst
r18   ba03a4d  respins         +5.8      0         +1.0 FF    0         0      7,677       r18_respin_spacing.rst
r18b  8439b62  sign-off        +5.8      0         +1.0 FF    0         0      7,677       r18_respin_spacing.rst
r19   afff93f  A0, respins     +5.8      0         +1.0 FF    0         0      7,677       r19_release.rst
r20   1170bf6  compact, GRT    +0.1 *    0 *       +10.0 FF   0         n/a    n/a         r20_compact_first_layout.rst
r21   fbca5bb  compact, route  -0.4 *    -0.4 *    +10.0 FF   0         0      n/a         r21_compact_grid_and_slew.rst
r22   1670a5e  four builds     +5.1      0         +1.2 FF    0         0      7,707       r22_release.rst
r23   78631c7  compact, ECO    +3.9      0         +5.4 FF    0         0      n/a         r23_compact_clock_slew.rst
r24   43b824e  stopped         n/a       n/a       n/a        n/a       n/a    n/a         r24_r25_stopped_runs.rst
r25   95564c7  cut off         n/a       n/a       n/a        n/a       n/a    n/a         r24_r25_stopped_runs.rst
r26   61207f3  four builds     -64.9     -447.3    +5.3 FF    0         0      7,719       r26_release.rst
r27   47fa0c0  compact, ECO    -1.4      -1.4      +5.7 FF    0         0      n/a         r27_compact_eco_trial.rst
r28   10b55b9  compact, sign-  +20.0     0         +5.5 FF    0         0      7,718       r28_compact_signoff.rst
               off
r29   4bc22e1  four builds,    +20.0     0         +5.5 FF    0         0      7,718       r29_release.rst
               release 1.1
====  =======  ==============  ========  ========  =========  ========  =====  ==========  ===================================

Rows r20 to r29 are the compact derivative, and r22's, r26's and r29's figures are the
derivative's; their A0, liberal build and A1 equal r19's. Three records sit beside the runs:
``ir_breakdown_r13.rst`` splits the static drop of r13's sign-off by layer,
``a1_trial.rst`` records the respin scripts on r13's routed database, and
``eco_held_route_trial.rst`` the ECO stage with held wiring on r19's A0.
