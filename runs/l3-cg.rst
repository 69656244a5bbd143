l3-cg: 3 lanes with clock gating, placed and globally routed
============================================================

This run is the partition at 3 lanes, with the register enables turned into
clock gates by synthesis. The package still said 4 lanes when it started, so
its targets ran with ``RTL_DEFINES=ROSSANO_LANES=3`` on the make command line.
``make ci-flow`` ran from an empty build folder at 8 threads. ``groute``,
``pictures``, ``abstract``, ``views``, ``check-selftest`` and
``equivalence-selftest`` then ran at 6 threads, which redid the layout stages.
Once the package default became 3, the flow ran again without the define. Every
one of these runs wrote the same ``place.v`` (equal SHA-256) and the same
figures.

Die height
----------

The first placement at 3 lanes kept the 4-lane die of 1,650 x 1,425 um and
failed the floorplan check:

.. code-block:: text

   FAIL utilization: 41.5% placed (cells 638725 um2, SRAMs 330031 um2, core 2332411 um2), 45.6% expected on
        the final layout, target 52 +- 2; a die height of 1252 um would give 52%

The die is now 1,650 x 1,250 um, derived in ``flow/beam_partition/config.mk``.
On it the check gives:

.. code-block:: text

   PASS utilization: 47.3% placed (cells 637655 um2, SRAMs 330031 um2, core 2046302 um2), 52.0% expected on
        the final layout, target 52 +- 2; a die height of 1249 um would give 52%

Clock gate test enables
-----------------------

Synthesis ties the test enable (``SCE``) of each clock gate that it infers to
0, which would stop those clocks during shift. The scan stage now puts the test
enable of every ``sg13g2_slgcp_1`` on ``scan_en``, and the scan check fails on
any gate whose test enable is elsewhere. Its damaged-layout test
(``gate_enable_loose``) is caught.

.. code-block:: text

   scan: 1150 clock gates, 1147 test enables moved from a constant to scan_en
   PASS clock gate test enables off scan_en: 0 of 1150 sg13g2_slgcp_1
   PASS gate_enable_loose: caught, FAIL clock gate test enables off scan_en: 1 of 1150 sg13g2_slgcp_1, such as clockgate$_1

SRAM read data limit
--------------------

The flow now reads the kit's own SRAM Liberty, which differs from the
platform's copy only in the ``A_DOUT`` limit (0.064 pF against 6.4e-14 pF),
checked with ``diff`` on both SRAMs at all three corners. The SDC holds the
read data pins to 0.064 pF, and the sign-off configuration lists them under
``[[timing.macro_pin]]``. Placement now reports no capacitance violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l4-place``
     - ``l3-cg``
   * - Lanes, inferred clock gates
     - 4, none
     - 3, 1,147
   * - Cells from synthesis (registers)
     - 32,929 (7,119)
     - 20,510 (6,526)
   * - Die (um)
     - 1,650 x 1,425
     - 1,650 x 1,250
   * - Standard cells placed
     - 39,804
     - 26,832
   * - Cell area placed (um2)
     - 768,661
     - 637,655
   * - Utilization placed (expected final)
     - 47.1% (52.0%)
     - 47.3% (52.0%)
   * - Setup WNS, TNS (ns)
     - +0.14, 0
     - +0.42, 0
   * - Worst register-to-register path (ns)
     - +0.61
     - +0.63
   * - Worst SRAM read path (ns)
     - +0.61
     - +0.68
   * - Hold WNS (ns)
     - -0.63
     - -0.64
   * - ``A_DOUT`` capacitance violations
     - 256
     - 0
   * - Overflow at global route
     - not routed
     - 0

Of the 26,832 placed cells, 12,675 come from synthesis as logic and tie cells,
6,526 are scan flops and 1,150 clock gates, and 6,481 are buffers that
placement added. Of those, 2,754 form the trees of ``rst_n`` (1,270) and
``scan_en`` (1,484), which each reach about 7,700 pins under the library's
fanout limit of 8.

The worst paths at placement, by group:

.. code-block:: text

   asynchronous 0.42 | Startpoint: rst_n | Endpoint: u_receiver.beat[34]$_DFF_PN0_ (recovery, through 13 buffers)
   clk          0.63 | Startpoint: u_decimator.u_halfband.select_step[2]$_DFF_PN0_
                     | Endpoint: u_decimator.u_halfband.product[25]$_DFF_PN0_

The register-to-register path is the half-band filter's coefficient select
into its product register: 33 cells of select and multiply logic, 6.02 ns of
arrival against 6.65 ns required. It meets, so no RTL change is asked for.

The worst SRAM read path (design review R4):

.. code-block:: text

   0.00 ^ u_grid.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.18 ^ u_grid.u_sram.u_macro/A_DOUT[31]
   5.41 ^ max_cap12116/X (sg13g2_buf_1)
   5.65 ^ rebuffer694/X (sg13g2_buf_2)
   5.98 ^ u_grid.read_data[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   6.65   data required time
   0.68   slack (MET)

The clock-to-output is 5.18 ns with the derate, and the register sits 0.8 ns
of buffers and wire from the pin, not beside it. The path meets with ideal
clocks.

The hold misses (-0.64 ns, TNS -146.5 ns) are all into SRAM data, mask and
address pins, whose hold time is 0.97 ns at the slow corner. No hold repair
runs before the clock tree.

Global route
------------

The router met every layer without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          143006         42287           29.57%             0 /  0 /  0
   Metal3          268052         87935           32.81%             0 /  0 /  0
   Metal4          348010         62262           17.89%             0 /  0 /  0
   Metal5          478823         78918           16.48%             0 /  0 /  0
   Total          1237891        271402           21.92%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (532.8, 921.6) (561.6, 950.4) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup WNS on the global routes is +0.68 ns, and hold WNS -0.67 ns.
``doc/images/beam_partition_congestion.png`` maps each gcell's use of all
signal layers from the router's own gcell table. That use counts blockages and
the share of each layer kept back for detailed routing, so it reads higher
than the demand above. The busiest band runs along the south of the logic,
above the direction grid and coefficient table, where the bus pins, the lobe
delays and one of the lanes stand. ``doc/images/beam_partition_place.png`` shows the placement by unit. Both pictures come from this run's ``place.def`` by KLayout. The
layout tool draws no picture, and OpenROAD's ``save_image`` with
``-gui`` and ``QT_QPA_PLATFORM=offscreen`` wrote no file here (GUI-0078).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - CI checks (endpoints, constraints read, macros, supplies, placement)
     - passed
   * - Floorplan and scan check
     - 34 of 34 passed
   * - Equivalence of ``place.v`` with the RTL, ``scan_en`` at 0
     - equivalent, 12 s
   * - Equivalence with one ``sg13g2_nand2_1`` changed to ``sg13g2_nor2_1``
     - not equivalent, caught in 268 s (426 s on a loaded machine)
   * - Early sign-off on ``place.def``
     - lock, sdc, constrained and exceptions passed (SIGNOFF PARTIAL)
   * - ``make ci-flow`` from an empty build folder, 8 threads
     - passed in 80 s (early sign-off 46 s, equivalence 12 s, placement 8 s)

Not checked
-----------

* Equivalence holds ``scan_en`` at 0, so the scan paths and the clock gates'
  test enables are outside the proof. The scan check covers them by structure
  only, and no shift simulation has run.
* No clock tree was built, so every figure above uses ideal clocks, and hold
  is not repaired.
* The timing views in ``build/beam_partition/views/`` come from the placement's
  wire estimate and ideal clocks, so they are estimates for the top's
  floorplan only.
* No detailed route, so no DRC count.
* Synthesis reads the SDC before it has cells, so it warns that it cannot
  read the SRAM pin query and its limit (SDC-002). The layout and sign-off
  sessions read them.
