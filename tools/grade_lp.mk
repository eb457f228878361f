# Synthesis settings of the low-power implementation

# The implementation keeps the 800 MHz settings. Synthesis also gates the clocks
# of registers that share an enable, 32 bits or more to a gate; flow/scan.tcl
# then opens those gates in scan shift.
SYNTH_CLOCK_GATING := -min_bits 32
