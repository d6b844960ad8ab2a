# ============================================================================
# simulator.mk : simulator command lines
# ============================================================================

# Four-state simulator (poppy), one thread, built and run in one call
SIMULATE = poppy sim --threads 1 --build-threads 1

# Compiled two-state benches (Verilator): the command, then options by use
SIM_COMPILE   = verilator --binary --timing
SIM_ASSERT    = --assert
SIM_TIMESCALE = --timescale 1ns/1ps
SIM_QUIET     = -Wno-fatal -Wno-lint -Wno-style
SIM_X_UNIQUE  = --x-assign unique --x-initial unique
SIM_CELLS     = -DFUNCTIONAL -DUNIT_DELAY=
sim_jobs      = -j $(1)
sim_include   = -I$(1)
sim_define    = -D$(1)
sim_parameter = -G$(1)

# Top module, work folder, executable
sim_output    = --top-module $(1) -Mdir $(2) -o $(3)

# Run-time options of a compiled bench
SIM_RANDOM_START = +verilator+rand+reset+2
sim_seed         = +verilator+seed+$(1)
sim_error_limit  = +verilator+error+limit+$(1)
