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
  cts - eco - connect - route - finish - layout {
    # Two modes and two corners are loaded from here on: the functional mode
    # replaces the default one (STA-3451), the fast libraries repeat the slow
    # ones' cells (STA-9719), and the fast RVT XOR and XNOR views miss an arc
    # group (STA-1122). The end checks time the first scene (STA-1556). The
    # kit's LEF has density rules that the router doesn't apply (DRT-9890)
    # and no antenna rules (ANT-9700). The timed check is left to the stage's
    # own reports, because unloaded input ports count as untimed ends once
    # port delays take a reference pin.
    set checks {placement power_grid clocked}
    if {[file rootname [file tail $::env(PNR_SCRIPT)]] in {route finish layout}} {
      lappend checks routed route_violations antennas
    }
    check_run -allow {STA-9719 STA-1122 STA-1556 DRT-9890 ANT-9700 STA-3451} $checks
  }
  reroute {
    # A scratch design of the metal fix with no libraries, so the global
    # router has no timing (GRT-0300, GRT-0301). The clock pass keeps to M5
    # and M6 and reaches its pins below them (DRT-9914), and the density
    # rules stand as in every routed stage (DRT-9890). The stage that reads
    # the spliced wiring back makes the end checks.
    check_run -allow {GRT-0300 GRT-0301 DRT-9890 DRT-9914} -note {reroute pass {scratch wiring of the touched nets alone}}
  }
  views {
    # The timing model leaves out the bounds between the two clocks (LPN-0006).
    # They bound only paths between registers inside the block, which the
    # model does not describe. The session reads the final database and
    # changes nothing, so it has no end checks.
    check_run -allow {LPN-0006} -note {views pass {hand-off views of the final database}}
  }
  default {
    check_run -note {stage pass {no end checks before the power grid}}
  }
}
source [file join [file dirname [info script]] pnr_hooks.tcl]
source $::env(PNR_SCRIPT)
