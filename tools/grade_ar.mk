# Synthesis and layout tool settings of the area recovery

# The implementation keeps the 800 MHz settings, and lets synthesis map onto the
# small xp and x1p gates as well. Flops without a scan twin and the latches stay
# barred, as in every build.
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*

# The layout tool's own settings, read by every stage that repairs
PNR_TOOL_SETTINGS := tools/pnr_area.tcl
