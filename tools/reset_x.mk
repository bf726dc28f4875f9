# Four-state reset check in the simulator

# Compile and run in one step, two threads
RESET_X_SIM = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top tbm_reset_x_tb
