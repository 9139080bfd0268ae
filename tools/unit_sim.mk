# Four-state simulator (Poppy) for the unit testbenches in tests/unit

# $(call four_state_run,FILE_LIST,TOP,PLUSARGS)
four_state_run = poppy sim -F $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads 2 $(3)
