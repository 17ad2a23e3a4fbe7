Second whole sign-off run
=========================

The second whole run took the netlist of the registered lane operands and the
copied bank selects through every stage with the changes of the run before
(both modes, ``fab_clk`` root buffers, port buffers, macro clocks on copies of
their leaf buffers, repair margins). It ended in SIGNOFF FAIL after 20
minutes, with every layout, timing, power and deck check passing::

    PASS  slack        45 of 45 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 954 s
    PASS  electrical   13 of 13 items passed, 273 s
    PASS  routing      5 of 5 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1170 s
    SIGNOFF FAIL acamar_cse (not signed off): 24 passed; failed: equiv, rtl, structure, crossings, record

The router's own reports came within 5 ps of sign-off's: setup 18.3 ps
against 13.8 ps at the slow corner, and hold 3.4 ps against 7.3 ps at the
fast one.

The five failures are outside the layout scripts.

* **equiv, rtl.** The scan chains stitched in the layout are not declared, so
  the 16 ``scan_out`` ports and 9,741 register next states differ from the
  synthesized netlist and the RTL. The configuration needs an
  ``[[inserted]]`` entry that holds ``scan_en`` and ``test_mode`` at 0 and
  names ``scan_in*`` and ``scan_out*``, at stage ``layout``.
* **structure.** The two lockup latches of the scan stage, the constant
  ``ahb_hrdata[31:28]`` and 18 unread inputs (``ahb_htrans[0]``,
  ``ahb_hwdata[31:28]`` and the unused position bits of ``atom_data``) need
  ``[[allow]]`` entries with their reasons.
* **crossings.** ``core_rst_n`` reaches the enable of 1,011 clock gates
  through the reset synchronizer's asynchronous assertion, which the reset
  scheme does not accept. The RTL holds every gate open during reset, so the
  fix is in the RTL or the crossing entries, not in the layout.
* **record.** No run has been recorded in ``runs/signoff.csv`` yet.

=====================  ============  ============
Figure                 First run     Second run
=====================  ============  ============
setup_slack_ns         0.040         0.0138
hold_slack_ns          -0.230        0.0073
clock_latency_ns                     0.393
clock_skew_ns                        0.061
clock_slew_ps          140.3         38.7
ir_drop_pct            not run       1.00
power_mw               not run       83.2
cell_area_um2          7459.9        7583.8
utilisation_pct                      65.3
wire_length_um         325,300       305,836
drc_violations         0             0
router_violations      0             0
Checks failed          13            5
=====================  ============  ============

The DRC deck ran on 36 of the die's 176 windows, and 15,537 markers in 13
rules that stock blocks also break were not judged. Power and IR drop rest on
the SRAMs' stated power (2.5 mW and 0.8 mW a macro), so they are estimates.
