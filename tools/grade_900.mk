# Synthesis settings of the 900 MHz grade
