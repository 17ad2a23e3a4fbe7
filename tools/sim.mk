# Poppy, the four-state simulator of the reset check
# $(call four_state_run,TOP,FILE_LIST,MORE_FILES_AND_PLUSARGS)
four_state_run = poppy sim --threads $(THREADS) --timescale 1ns/1ps --top $(1) -f $(2) $(3)

# Poppy for the unit testbenches, which compile and run in one call
# UNIT_SIM='$(unit_sim)' ... -f FILE_LIST --top TOP PLUSARGS
unit_sim = poppy sim --threads $(THREADS) --timescale 1ns/1ps
