==============================================
r03: placement density and routability
==============================================

Global routing of the one-lane netlist crowded the band under ``u_sq_1``,
``u_cov_re`` and ``u_cov_im``, where the solver lies. Four placement settings
were compared on one netlist (87,877 cells), each carried to global routing.
Setup is on clk with the flow's constraints; "over" counts tracks over the
router's adjusted capacity, since no gcell edge was short of tracks in any
run.

=== ===================================== ================ ================
Run Global placement                      Revision 1       Revision 2
=== ===================================== ================ ================
A   timing-driven, density 0.62           -0.874 ns,       -1.923 ns
                                          21,876 over
B   timing and routability, 0.62          -1.447 ns,       -1.551 ns,
                                          19,482 over      52,379 over
B2  as B, second seed                     --               -1.933 ns,
                                                           41,220 over
C   timing-driven, 0.55                   -1.396 ns,       --
                                          20,090 over
D   timing and routability, 0.55          -0.742 ns,       -4.210 ns,
                                          17,994 over      49,667 over
D2  as D, second seed                     -0.884 ns,       -1.822 ns,
                                          16,330 over      38,246 over
E   as D, with a fanout limit of 20       -1.318 ns,       -4.876 ns,
    for repair                            26,018 over      36,998 over
=== ===================================== ================ ================

Seeds move the figures as much as settings do, so the choice rests on the
pattern: routability at density 0.55 (D) gave the fewest tracks over capacity
in three of its four runs. The fanout limit (E) made the repair build
balanced trees for the resets and wide enables: in revision 2 the reset
recovery paths went from -2.43 ns to +0.02 ns, which D alone did not reach.
The flow takes D with the fanout limit.

What is left at global route is not placement. In revision 1 the worst path
runs from ``u_scan.bank_delay`` across about 4 mm to the lane's steering-word
select and on through four levels of logic (-1.318 ns). In revision 2 it is
``u_accum.acc_rd_addr``, whose enable holds the synchronized reset: the
register is written in an always block with an asynchronous reset but has no
reset value, so the reset reaches its enable as data, from the middle of the
die, in one cycle (-4.876 ns at global route, -2.156 ns at placement). Both
need RTL changes (a register on the bank buses at the lane end; a reset value
or a block without reset for such registers).
