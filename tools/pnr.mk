# Place and route with laypnr
# $(call PNR,SCRIPT) runs one layout stage through the stage hook.
PNR = PNR_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/pnr_stage.tcl
PNR_VERSION = laypnr --version

# The router stamps each view that it writes with a comment line naming itself
# and its version. $(PNR_STRIP_STAMP) filters that line out, so the committed
# views name no tool (the version stands in tools/README.rst).
PNR_STRIP_STAMP = sed -e '/^\/\* generated-by: .*\*\/$$/d' -e '/^\# generated-by: /d'
PNR_STAMP_PATTERN = generated-by
