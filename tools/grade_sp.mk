# Synthesis settings of the spare-cell revision

# The revision keeps the 800 MHz settings. Its spare cells are added in layout.
