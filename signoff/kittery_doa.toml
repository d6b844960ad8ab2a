# Kittery-DOA, revision 1 (base outline): sign-off settings of the layout of the patched copy
include = "signoff/kittery_doa.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/kittery_doa/final.def"
gds = "build/kittery_doa/final.gds"

# Faults on logic that the mutant draw seldom reaches: the EXTRA status bit
# and the wait for the pivot's write. Each must fail the bench of the
# patched copy.
[[fault]]
patch = "eco/faults/extra_stuck_at_0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/extra_other_set.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/extra_no_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pivot_wait_early.patch"
fails = "bench"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kittery_doa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kittery_doa_shift.sdc"]

# SRAMs
# The abstracts are the flow's run-time copies, with a gate area on every
# input pin for the antenna check.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kittery_doa/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kittery_doa/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell meets; the SDC holds them to 0.5 ns, the macros' limit on their other inputs"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_report.write_gray", "u_report.read_gray"]
reason = "report FIFO pointers, Gray coded, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_report.row*"]
reason = "report FIFO words, read in trk_clk only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset is asserted at once and released through the core clock's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2"]
modes = ["func"]
reason = "the core synchronizer's output resets the tracker clock's synchronizer, which releases it in trk_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives reset through the synchronizer bypass and holds it inactive while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain passes between clk and trk_clk"

# Power
# The met5 straps are the block's supply pins, fed at their west and east ends
# (scripts/power_sources.tcl writes the points from the floorplan).
[power]
sources.VDD = [
    ["met5", 1.00, 1175.04],
    ["met5", 4818.88, 1175.04],
    ["met5", 1.00, 1147.84],
    ["met5", 4818.88, 1147.84],
    ["met5", 1.00, 1120.64],
    ["met5", 4818.88, 1120.64],
    ["met5", 1.00, 1093.44],
    ["met5", 4818.88, 1093.44],
    ["met5", 1.00, 1066.24],
    ["met5", 4818.88, 1066.24],
    ["met5", 1.00, 1039.04],
    ["met5", 4818.88, 1039.04],
    ["met5", 1.00, 1011.84],
    ["met5", 4818.88, 1011.84],
    ["met5", 1.00, 984.64],
    ["met5", 4818.88, 984.64],
    ["met5", 1.00, 957.44],
    ["met5", 4818.88, 957.44],
    ["met5", 1.00, 930.24],
    ["met5", 4818.88, 930.24],
    ["met5", 1.00, 903.04],
    ["met5", 4818.88, 903.04],
    ["met5", 1.00, 875.84],
    ["met5", 4818.88, 875.84],
    ["met5", 1.00, 848.64],
    ["met5", 4818.88, 848.64],
    ["met5", 1.00, 821.44],
    ["met5", 4818.88, 821.44],
    ["met5", 1.00, 794.24],
    ["met5", 4818.88, 794.24],
    ["met5", 1.00, 767.04],
    ["met5", 4818.88, 767.04],
    ["met5", 1.00, 739.84],
    ["met5", 4818.88, 739.84],
    ["met5", 1.00, 712.64],
    ["met5", 4818.88, 712.64],
    ["met5", 1.00, 685.44],
    ["met5", 4818.88, 685.44],
    ["met5", 1.00, 658.24],
    ["met5", 4818.88, 658.24],
    ["met5", 1.00, 631.04],
    ["met5", 4818.88, 631.04],
    ["met5", 1.00, 603.84],
    ["met5", 4818.88, 603.84],
    ["met5", 1.00, 576.64],
    ["met5", 4818.88, 576.64],
    ["met5", 1.00, 549.44],
    ["met5", 4818.88, 549.44],
    ["met5", 1.00, 522.24],
    ["met5", 4818.88, 522.24],
    ["met5", 1.00, 495.04],
    ["met5", 4818.88, 495.04],
    ["met5", 1.00, 467.84],
    ["met5", 4818.88, 467.84],
    ["met5", 1.00, 440.64],
    ["met5", 4818.88, 440.64],
    ["met5", 1.00, 413.44],
    ["met5", 4818.88, 413.44],
    ["met5", 1.00, 386.24],
    ["met5", 4818.88, 386.24],
    ["met5", 1.00, 359.04],
    ["met5", 4818.88, 359.04],
    ["met5", 1.00, 331.84],
    ["met5", 4818.88, 331.84],
    ["met5", 1.00, 304.64],
    ["met5", 4818.88, 304.64],
    ["met5", 1.00, 277.44],
    ["met5", 4818.88, 277.44],
    ["met5", 1.00, 250.24],
    ["met5", 4818.88, 250.24],
    ["met5", 1.00, 223.04],
    ["met5", 4818.88, 223.04],
    ["met5", 1.00, 195.84],
    ["met5", 4818.88, 195.84],
    ["met5", 1.00, 168.64],
    ["met5", 4818.88, 168.64],
    ["met5", 1.00, 141.44],
    ["met5", 4818.88, 141.44],
    ["met5", 1.00, 114.24],
    ["met5", 4818.88, 114.24],
    ["met5", 1.00, 87.04],
    ["met5", 4818.88, 87.04],
    ["met5", 1.00, 59.84],
    ["met5", 4818.88, 59.84],
    ["met5", 1.00, 32.64],
    ["met5", 4818.88, 32.64],
]
sources.VSS = [
    ["met5", 1.00, 1188.64],
    ["met5", 4818.88, 1188.64],
    ["met5", 1.00, 1161.44],
    ["met5", 4818.88, 1161.44],
    ["met5", 1.00, 1134.24],
    ["met5", 4818.88, 1134.24],
    ["met5", 1.00, 1107.04],
    ["met5", 4818.88, 1107.04],
    ["met5", 1.00, 1079.84],
    ["met5", 4818.88, 1079.84],
    ["met5", 1.00, 1052.64],
    ["met5", 4818.88, 1052.64],
    ["met5", 1.00, 1025.44],
    ["met5", 4818.88, 1025.44],
    ["met5", 1.00, 998.24],
    ["met5", 4818.88, 998.24],
    ["met5", 1.00, 971.04],
    ["met5", 4818.88, 971.04],
    ["met5", 1.00, 943.84],
    ["met5", 4818.88, 943.84],
    ["met5", 1.00, 916.64],
    ["met5", 4818.88, 916.64],
    ["met5", 1.00, 889.44],
    ["met5", 4818.88, 889.44],
    ["met5", 1.00, 862.24],
    ["met5", 4818.88, 862.24],
    ["met5", 1.00, 835.04],
    ["met5", 4818.88, 835.04],
    ["met5", 1.00, 807.84],
    ["met5", 4818.88, 807.84],
    ["met5", 1.00, 780.64],
    ["met5", 4818.88, 780.64],
    ["met5", 1.00, 753.44],
    ["met5", 4818.88, 753.44],
    ["met5", 1.00, 726.24],
    ["met5", 4818.88, 726.24],
    ["met5", 1.00, 699.04],
    ["met5", 4818.88, 699.04],
    ["met5", 1.00, 671.84],
    ["met5", 4818.88, 671.84],
    ["met5", 1.00, 644.64],
    ["met5", 4818.88, 644.64],
    ["met5", 1.00, 617.44],
    ["met5", 4818.88, 617.44],
    ["met5", 1.00, 590.24],
    ["met5", 4818.88, 590.24],
    ["met5", 1.00, 563.04],
    ["met5", 4818.88, 563.04],
    ["met5", 1.00, 535.84],
    ["met5", 4818.88, 535.84],
    ["met5", 1.00, 508.64],
    ["met5", 4818.88, 508.64],
    ["met5", 1.00, 481.44],
    ["met5", 4818.88, 481.44],
    ["met5", 1.00, 454.24],
    ["met5", 4818.88, 454.24],
    ["met5", 1.00, 427.04],
    ["met5", 4818.88, 427.04],
    ["met5", 1.00, 399.84],
    ["met5", 4818.88, 399.84],
    ["met5", 1.00, 372.64],
    ["met5", 4818.88, 372.64],
    ["met5", 1.00, 345.44],
    ["met5", 4818.88, 345.44],
    ["met5", 1.00, 318.24],
    ["met5", 4818.88, 318.24],
    ["met5", 1.00, 291.04],
    ["met5", 4818.88, 291.04],
    ["met5", 1.00, 263.84],
    ["met5", 4818.88, 263.84],
    ["met5", 1.00, 236.64],
    ["met5", 4818.88, 236.64],
    ["met5", 1.00, 209.44],
    ["met5", 4818.88, 209.44],
    ["met5", 1.00, 182.24],
    ["met5", 4818.88, 182.24],
    ["met5", 1.00, 155.04],
    ["met5", 4818.88, 155.04],
    ["met5", 1.00, 127.84],
    ["met5", 4818.88, 127.84],
    ["met5", 1.00, 100.64],
    ["met5", 4818.88, 100.64],
    ["met5", 1.00, 73.44],
    ["met5", 4818.88, 73.44],
    ["met5", 1.00, 46.24],
    ["met5", 4818.88, 46.24],
    ["met5", 1.00, 19.04],
    ["met5", 4818.88, 19.04],
]
