# ============================================================================
# tools.mk : tool commands for the flow
# ============================================================================

# Synthesis (gatesyn): top, netlist, report folder, file list, include folder, SDC, threads
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout stages and the project's layout checks (laypnr, OpenROAD's commands)
LAYOUT = laypnr -exit

# Pictures (openroad's GUI, off screen). The GUI stays open after an error in
# a script, so the run is bounded.
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui

# A script on a GDS (klayout, batch mode): script, input GDS, output GDS
gds_script = klayout -zz -rd input=$(2) -rd output=$(3) -r $(1)

# Sign-off
SIGNOFF = signoff run

# Versions, for the runs table
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
