${BANK_SURVIVOR_SOURCE}/sim/fakeregfile_128x64.v
${BANK_SURVIVOR_SOURCE}/rtl/cse_grid_ram.sv
${BANK_SURVIVOR_SOURCE}/rtl/cse_bank.sv
${BANK_SURVIVOR_MUTANTS}/cse_bank_caught.sv
tests/bank_survivor/bank_lockstep_tb.sv
