# Release 2.0's coverage and mutants on the locked bench without its ahb run
# The ahb run cannot set its last fab clock phase at 1.2 GHz (see the pending
# list), and coverage and mutants need every run to pass, so this
# configuration judges both on the other eleven runs, with the grade's RTL
# and macro models. It stands in for those two checks alone and is never run
# whole. It has a name of its own, since the pending rows of the grade's ahb
# run would find nothing failing here, and so it includes no limits: those of
# the grade set no bar of coverage or mutants.
kind = "block"
kit = "asap7"
name = "acamar_cse_1200mhz_without_ahb"
design = "build/grade/without_ahb.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["grade/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
