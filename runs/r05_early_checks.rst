==============================================
r05: early sign-off checks
==============================================

``make early`` runs ``signoff run --early`` on the placed DEF of both
configurations, in both modes and at every corner.

The first run, on a trial placement of revision 1 made before the solver's RTL
was in (a placeholder solver), with the scan chains stitched, failed one item:

::

  FAIL  constrained  18 of 19 items passed
        fail crossings/func: clk to trk_clk: no bound on the paths to
        u_rst_trk.stage1$_DFF_PN0_/SCD; trk_clk to clk: no bound on the paths
        to u_report.u_sync_read_pointer.stage2[4]$_DFF_PP0_/SCD

The chains pass between the clocks through lockup latches, and in functional
mode those paths had been cut by a false path, which leaves a crossing
without a bound. They are now bounded by the crossing bound (9.615 ns,
without clock latency) with no hold check in functional mode, and timed in
full in shift mode, where both clocks run in phase. The same run noted a
false path inside one clock: the Gray pointer exceptions named the pointers
and all first synchronizer stages together, so a scan path from the write
pointer to the read synchronizer fell under them. Each pointer is now paired
with its own synchronizer. A later timing report showed rst_n into trk_clk
missing its bound in shift mode, where the tester drives reset through the
bypass; that bound now applies in functional mode only.

Both configurations then passed everything that the early run judges:

==================== ================ ================
Check                kittery_doa      kittery_doa_r2
==================== ================ ================
lock                 2 of 2           2 of 2
exceptions           3 of 3           3 of 3
constrained          19 of 19         19 of 19
sdc                  21 of 21         21 of 21
placement (taps)     2 of 2           2 of 2
Verdict              SIGNOFF PARTIAL  SIGNOFF PARTIAL
==================== ================ ================

The figures were 102,230 timed endpoints, 14 exceptions, 308 excepted
endpoints and a largest set_max_delay of 9.615 ns. SIGNOFF PARTIAL is the
best verdict of an early run; no other check was run.

More checks ran on revision 1's placed DEF, through a copy of the
configuration that names that DEF in place of the final one. ``crossings``
passed 6 of 6 items (the Gray pointers as synchronisers, the FIFO words as
qualified, rst_n as a reset in functional mode; shift mode is not searched),
``structure`` passed 7 of 7 with the two lockup latches listed, and
``macros`` passed 11 of 11. ``grid`` first failed one item:

::

  fail pins: 8 supply pins are on no net of their kind (global_connect ties
  cells that were added late): lockup_3_0/VGND, lockup_3_0/VNB, ...

The stitching stage made the lockup latches after the supplies were joined;
it now joins them itself, and ``grid`` passes 7 of 7.
