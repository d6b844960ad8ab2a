=====================================================
r11: reset release, solver controls and setup closure
=====================================================

Run r09's sign-off failed setup (-0.576 ns, 680 endpoints), reset recovery
(-0.354 ns), slew (62 pins) and DRC (53 npc.2 markers), and the four-state
check failed on the layout netlist. r11 changed the RTL once (commit
``3dbd7de``), then synthesis and the flow, and judged each layout of
revision 1 with ``signoff run --only slack,electrical``. All trials ran at
7 or 8 threads.

1. Causes
=========

- Recovery: rst_n has half a period (4.8 ns input delay) and crossed 2.4 mm
  to the synchronizer at mid-die. The synchronizer now sits by the pin and a
  release register at mid-die resets the units (two hops of 2.4 mm). One
  register per unit was tried first; the placer drew those registers
  together near their common driver, 3.7 mm from the parser's flops.
- Setup: ``report_failing_paths`` on the routed r09 layout put 1 to 4 ns of
  each failing path in buffers on wires that the solver's lanes and the
  parser spread over 2.5 to 3.7 mm of the band, and the decoded controls
  (``tag_kind[6]``, ``tag_first``, ``tag_source[2]``) fanned out across all
  four lanes.
- Slew: the ECO extracted with the platform's rules, which read slews on
  long nets up to 0.6 ns below sign-off's.
- npc.2: conb_1 tie cells abutted decap cells (63) and two logic cells.

2. Trials
=========

Each row is one layout of revision 1; the slack is sign-off's where given,
else the flow's after repair at global route.

================================================ =============== ==========
Change                                           Setup, func, ss Endpoints
================================================ =============== ==========
r09 (reference), sign-off                        -0.576 ns       680
New RTL, solver lanes in four regions, flow      -7.5 ns         congested
New RTL, no lane regions, density 0.55, sign-off -0.744 ns       868
Synthesis with layout margin, flow               -0.805 ns       43
Density 0.60, sign-off                           -0.226 ns       32
Density 0.68, flow                               -2.0 ns         1,472
Density 0.60, high effort, sign-off              +0.137 ns       0
================================================ =============== ==========

The last trial left 14 pins over the 0.5 ns slew limit at ss (worst
0.681 ns) that its ECO did not see. The ECO now repairs to 0.42 ns on the
kit's maximum RC rules; at 0.35 ns it broke 2,901 pins and lost 0.6 ns. The
layout that the whole sign-off run reads ends its ECO at +0.005 ns with 19
pins over 0.42 ns by its own extraction.

Regions in this flow pull the repairs' buffers into the driver's box, so
they now guide global placement only and are dissolved after it.

3. Other checks
===============

On the first layout of the new RTL (density 0.55): the layout check passed,
the scan shift test passed on 8 chains of 2,637 or 2,638 flops, and the
four-state check passed on the RTL and on the layout netlist. The
lock, design, bench, coverage and mutant checks passed on the RTL of commit
``3dbd7de`` less the solver's last change (stream copies, source select,
result_first), with three survivors.

4. Whole sign-off run
=====================

The whole run of the final layout (``--record``, excerpt in
``r11_signoff_report.txt``) met setup (+0.093 ns), hold (+0.107 ns) and
recovery, and passed 26 checks. It failed slew at ss on 15 pins (worst
0.746 ns) and the DRC deck on 32 npc.2 markers.

5. Unchecked
============

The equivalence checker on the final layout's netlists and revision 2's
routing.
