# Synthesis settings of the metal-only change

# The change keeps the spare-cell tile's cells. Its own netlist, synthesized
# onto the spare kinds, is made by mo_layout.mk.
