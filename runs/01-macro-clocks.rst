Macro clocks on the register tree
=================================

The first clock tree stage took the clock pins of the nine SRAMs off the nets
before the tree was built and joined each one afterwards to the net of the
nearest register of its own gate, searched by the distance to the net's
driver. Two macros came out far from their registers.

The table's gate drives one register and the macro, and the placer had put the
gate beside that register, 50 um from the macro. The macro hung on the gate's
x1 output over the whole distance::

    Clock core_clk
      643.7 source latency gaussian_table.u_macro/clk ^
     -334.1 target latency weight.d_slope[13]$_DFFE_PP_/CLK ^
    ...
      313.9 setup skew

Bank 4 was joined to the root net of its gate's subtree, which drives some
registers directly, and so it was clocked ahead of every register of the
bank (288.4 ps against 368 to 395 ps for the tree's registers).

The search now takes only last-level nets, which drive register clock pins and
no further buffers, and a macro more than 20 um from its driver gets a BUFx8
at the driver. A later run also hangs each bank on a copy of its leaf buffer
instead of the leaf net itself (see the first whole sign-off run).

=========================  ===========  ===========
Slow corner, after tree    Before       After
=========================  ===========  ===========
Table macro clock latency  643.7 ps     496.2 ps
Earliest macro clock       288.4 ps     325.9 ps
Hold before repair (fast)  -207.6 ps    -90.7 ps
Setup after repair         +27.7 ps     +23.3 ps
Hold after repair (fast)   +5.2 ps      +6.6 ps
=========================  ===========  ===========

Before the change the worst hold end was the scan input of
``gaussian_table.host_done``, the register on the table's gate, whose clock
came late with the macro's. After it the worst end is an ordinary scan input
(``route.lane_product[86]``). Timing here is on placement estimates, in the
functional mode alone.
