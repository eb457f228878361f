# 800 MHz grade

# Core clock period in ps, which every level's constraints read
set ::core_period 1250
