Core sized from the first placement (run place-6)
=================================================

Run place-5 left utilization at 50.6% on the plan's core, because the placed
design holds 878,225 um2 of cells and taps against the 530,000 um2 that the
plan estimated. Following the plan's rule that the core is sized from the
first placed cell area plus the growth from the tree and repair, we sized the
core from 878,225 um2 plus 8%::

    planned cells and taps           948483 um2
    8 SRAMs of 416.54 x 683.10 um     2276308 um2
    core at 45% utilization        7166202 um2
    core width 5894.44 um, die 5914.68 x 1240.00 um, aspect ratio 4.77

The rest of the flow and the RTL were those of place-5.

Result
------

The run was stopped during setup repair at placement, 19 minutes in::

    [INFO GPL-1014] Final placement area: 2579003.77 (+213.56%)
    [INFO RSZ-0094] Found 1252 endpoints with setup violations.
        3460* | ... | -2.506 | -1357.5 | -1280.8 | 1252 | walker\[0\].u_edge_walker/out_contribution...

.. list-table::
   :header-rows: 1

   * - figure
     - place-5 (plan's core)
     - place-6 (core for 45%)
   * - die
     - 5,149.70 x 1,240 um
     - 5,914.68 x 1,240 um
   * - routability inflation in global placement
     - +28.44%
     - +213.56%
   * - endpoints failing setup before repair (flow SDC)
     - 261
     - 1,252
   * - setup WNS after repair (flow SDC)
     - +0.005 ns
     - -2.506 ns, repair not converging

Diagnosis
---------

With 765 um more core, the routability-driven global placer inflated the cells
by 214% instead of 28% and spread the logic over the whole strip, so paths
inside the walkers and edge setup, which had met, got longer wires. The wider
core itself is not the cause. The trial global route of place-5 had no
overflow, so the inflation is not needed there either.

Fix for the next attempt
------------------------

Size the core for 45% again and keep the routability inflation bounded (or
off, since global routing of place-5 had no overflow), then judge the result
at global placement before detailed placement. Until then the plan's core
stands and utilization is listed as open. Not checked: whether the inflation
alone explains all of the loss.

Repeat on the plan's core (run place-7)
---------------------------------------

With the plan's core restored, ``make place`` at eight threads repeated
place-5 exactly: global placement inflated the cells by 28.44%, and an STA of
``3_place.odb`` with ``constraints/func.sdc`` (ideal clocks, placement
parasitics) reads::

    corner slow: setup WNS 0.036 TNS 0.0 hold WNS 0.294 TNS 0.00
    corner fast: setup WNS 3.084 TNS 0.0 hold WNS 0.050 TNS 0.00

The worst setup path is the bank 0 buffer 1 read, forward and add loop, from
the SRAM's falling-edge read data to ``sum[25]``.
