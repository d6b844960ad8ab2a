==============================================
r10: the DRC deck on revision 1's routed GDS
==============================================

The whole sign-off run of r09 stopped the kit's DRC deck at line 572
of 912 after 35 minutes, so the GDS had no DRC verdict. The deck was run
again alone on the same GDS (``signoff run --only drc`` with a patience of
5), and finished in 41 minutes:

::

    FAIL  drc          3 of 4 items passed, 2464 s
            fail rule/npc.2: 53 of 'npc.2 : min. npc spacing, should be
            manually merged if less than : 0.27um' at (1014.84, 545.49),
            (3517.54, 708.82), (4539.66, 700.24) and 50 more

The only broken rule is npc.2. It is the known fault of the conb_1 tie
cell beside some cells, whose npc layers then stand too close. The fix is
padding of one site on each side of every conb_1 before each legalization
(detailed placement, clock tree, global route), which the flow does not
set yet. The sign-off configurations now have a patience of 4, so that a
whole run lets the deck finish.

Not run: the density rules, which the configuration does not ask for, and
the inside of the SRAM macros, which are the kit's black boxes.
