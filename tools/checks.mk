# Router and simulator commands of the project's own checks (scripts/scripts.mk)

# $(call check_layout_run,SCRIPT) runs a script of OpenROAD commands in laypnr,
# which also reads the flow's databases.
check_layout_run = laypnr -no_init -no_splash -threads $(THREADS) -exit $(1)

# Gate-level runs start from X, without timing. The kit's cell models and the
# SRAM models are libraries, so that only the bench is a top.
# $(call check_gate_run,TOP,MODELS,FILES_AND_PLUSARGS)
check_gate_run = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
	$(addprefix -v ,$(2)) $(3)

# $(call check_activity_run,MODELS,FILES_AND_PLUSARGS,SAIF,FROM_PS,TO_PS)
# Writes the switching activity of the bench's dut from FROM_PS until the run
# is stopped at TO_PS. Poppy exits 1 when it stops a run at its time limit, so
# its status is not read here; the caller judges the SAIF's duration.
check_activity_run = { poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top acamar_cse_tb \
	$(addprefix -v ,$(1)) --activity $(3) --activity-scope acamar_cse_tb.dut --activity-from $(4) -timeout $(5) \
	$(2); true; }
