# Synthesis settings of the 900 MHz grade

# The grade keeps the 800 MHz settings, and only the clock changes.
