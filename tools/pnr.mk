# Place and route with laypnr
# $(call PNR,SCRIPT) runs one layout stage through the stage hook.
PNR = PNR_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/pnr_stage.tcl
PNR_VERSION = laypnr --version
