# ============================================================================
# checks_tools.mk
# Simulator commands of the project's own checks
# ============================================================================

# Four-state simulation of the RTL for the reset check: poppy compiles and
# runs at once and exits 1 on $error or a failed assertion.
RESET_X_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top reset_x_tb

# GEOMETRY read of the builds at 6 to 12 banks, all in one run; the
# testbench prints the CHECK line itself.
GEOMETRY_BANKS_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top geometry_banks_tb

# Chip bench of kaval_dte and kaval_dte_b12 in one compile; the testbench
# prints the CHECK line itself.
TWO_CELLS_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top two_cells_tb

# Reset benches of kaval_dte and kaval_dte_b12 in one compile each; every
# testbench prints its own CHECK line.
RESET_RING_CORE_SIM  = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top reset_ring_core_tb
RESET_RING_ATB_SIM   = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top reset_ring_atb_tb
RESET_ATB_RESUME_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps --top reset_atb_resume_tb
