# laypnr stage hook: the checks by which a stage ends, then the stage
# Under --no-guess a run also stops at any constraint that matches nothing and
# at any setting that would otherwise be defaulted or guessed.
switch [file rootname [file tail $::env(PNR_SCRIPT)]] {
  pdn {
    check_run power_grid
  }
  place {
    check_run {placement power_grid clocked timed}
  }
  default {
    check_run -note {stage pass {no end checks before the power grid}}
  }
}
source $::env(PNR_SCRIPT)
