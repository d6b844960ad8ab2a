==============================================
r01: first synthesis with every unit
==============================================

The first synthesis of the complete RTL, at three scan lanes, gave 122,646
cells against the plan's 94,000, so the plan's rule (L is set after the first
synthesis to come nearest 93,000) moved L to 1. The same run carried the
netlist through global routing in revision 1.

The cells per unit were as follows (synthesis at the slow corner, before
scan, buffers and the clock tree).

=================== ================ ========
Unit                Cells            Plan
=================== ================ ========
Solver              50,310           18,000
Each of three lanes 14,796 to 14,935 16,500
Accumulator         9,767            10,000
Peak unit           6,598            4,000
Basis store         5,894            5,000
Report port         2,129            2,000
Scan crossbar       1,238            3,000
Queue               548              --
Parser              481              3,000
SRAM registers      855              --
Top level           233              --
Total               122,636          94,000
=================== ================ ========

At one lane the netlist has 87,877 cells: one lane of 15,139, the solver at
46,002 and the rest as above. The solver alone is 2.6 times its estimate.

Revision 1 at this size came out 4993.76 x 1248.48 um. Global routing left no
gcell edge short of tracks, but 18,221 tracks over the router's adjusted
capacity; setup reached -1.610 ns on clk (solver paths), with the flow's
constraints.
