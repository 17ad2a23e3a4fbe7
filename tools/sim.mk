# Poppy, the four-state simulator of the reset check
# $(call four_state_run,TOP,FILE_LIST,MORE_FILES_AND_PLUSARGS)
four_state_run = poppy sim --threads $(THREADS) --timescale 1ns/1ps --top $(1) -f $(2) $(3)
