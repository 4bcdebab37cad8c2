ECO stage on route-16
=====================

The ECO stage repairs the routed base against the parasitics that sign-off
extracts from it, in two rounds (``make eco-base``, ``flow/eco.tcl``). For
release 1.1 each round first balances the ``clk`` tree against those
parasitics (``flow/eco_clock_balance.tcl``), because the tree step pads the
tree with placement parasitics only. Route-16's extracted tree (sign-off's
extraction in the ECO's first step) had its flops within 0.572 ns at ss, and
the SRAM clock pins outside them::

    clk    flop   11155    2.570    2.902    3.142    0.572
    clk    sram      16    2.501    2.910    3.586    1.085
    earliest bank[3].u_accumulator_bank/u_buffer1/u_sram/u_macro/clk0, latest bank[2].u_accumulator_bank/u_buffer1/u_sram/u_macro/clk1

Runs eco-34 to eco-37
---------------------

Eco-34 padded every unit (a cell that drives register or SRAM clock pins)
whose earliest pin lay more than 0.45 ns before the latest pin of ``clk``.
With the late ``clk1`` pin at 3.586 ns that took in nearly every flop, and
the first round inserted 4,151 pads before it was stopped::

    ECO clock balance: 4151 pads, register clock pins 3.030 to 3.586 ns at ss

The late pin's leaf net was routed with 969 um of met3, 825 um of met4 and
200 um of met2 for a 664 um drop down the macro's side. Eco-35 put a
``clkbuf_16`` halfway along it, which the ECO's estimate (placement wires at
1.5 times met1) gave only 9 ps, since the estimate keeps the detour's
length. Eco-36 instead routes such a net again, with guides along its
driver's row on met3 and straight down on met4, and leaves the units behind
it out of that round's balance. With the late pin out, the pins spanned
2.501 to 3.161 ns, but no unit was padded: the first pass rounded every
count down, and no unit needed a whole pad by that rule. The count is now
the nearest whole number of pads, capped so that no unit's latest pin
passes the latest.

Eco-37 added a ``clkbuf_8`` beside each SRAM clock pin over 0.24 ns of slew
at ss: seven ``clk0`` pins, which route-16 had over the 150 ps target at
typical. Its first round padded 17 units and rerouted the detoured leaf, and
ended at -0.254 ns setup at ss against -0.472 ns before it, on one endpoint
of resolve's coverage adder. Its second round stopped in the balance on a
unit with no clock input to pad, and it showed two faults of the first
round: the ECO's global routing, which has no layer range of its own, had
routed the leaf of bank 2's first SRAM to its new pin buffer with 490 ps of
slew, and the pads and their nets shared their names, which breaks
sign-off's annotation as on route-13. Every clock net that the ECO routes
now gets guides on met3 and met4, only a detoured net (guides over 1.5 times
its pins' half perimeter) is routed again, and instances and nets are named
apart.
