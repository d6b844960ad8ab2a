# ============================================================================
# tools.tcl : tool command lines for the Tcl test scripts
# ============================================================================

namespace eval tools {}

# Top-level bench, two-state (Verilator): file list, top, work folder.
# The executable takes the top's name.
proc tools::bench_build {filelist top work} {
    list verilator --binary --timing -Wno-fatal -j 2 \
        --timescale 1ns/1ps -f $filelist --top-module $top \
        -Mdir $work -o $top
}

proc tools::bench_run {top work plusargs} {
    list $work/$top {*}$plusargs
}

# Top-level bench, four-state (poppy), built and run in one call
proc tools::bench_four_state {filelist top plusargs} {
    list poppy sim --threads 1 --build-threads 1 \
        -f $filelist --timescale 1ns/1ps --top $top {*}$plusargs
}

# The simulators' own notes and warnings in a log
proc tools::simulator_note {line} {
    regexp {^- |^poppy: |: warning: } $line
}

# Gate-level bench with the kit's cell models, two-state: build jobs, top,
# work folder, executable, sources. The C++ is compiled without
# optimization: it builds in a fifth of the time, and a scan shift still
# takes under half a minute.
proc tools::netlist_build {jobs top work executable sources} {
    list verilator --binary --timing -j $jobs -CFLAGS -O0 \
        -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique \
        --top-module $top --Mdir $work -o $executable {*}$sources
}

# Its run, from random register values
proc tools::netlist_run {work executable plusargs} {
    list $work/$executable +verilator+rand+reset+2 {*}$plusargs
}

# Layout script on a DEF, off screen, one thread (openroad): script, then
# the script's environment as NAME=VALUE words
proc tools::layout_script {script settings} {
    list env QT_QPA_PLATFORM=offscreen {*}$settings \
        openroad -no_splash -exit -threads 1 $script
}
