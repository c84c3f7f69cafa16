=============================
Views read-back on run 12
=============================

``make signoff`` of run 12, the release run of release 1.3 (commit dd74d7c, RTL 119445e, ``runs/012-release.rst``),
built the views with ``scripts/views.sh`` from its final database inside ``make bad-inputs`` (4 threads) and read
each back with the tool that uses it. The database has the same SHA-256 sum as the one that both sign-offs of run 12
read.
The method is that of run 9. Each timing model was written in a session with one corner loaded, from an SDC without
``set_driving_cell``, and the read-back reads every model with its min library. It fails if a maximum differs from
flat timing of the same database by more than 0.05 ps or a minimum is later by more than that.

It passed, and ``readback/summary.txt`` has no FAIL line. Every COMPARE line (48, both modes at SS and FF) reads a
difference of 0.0 ps, and every PORTS line 0.01 ps or less.
Read together at SS, the netlist, SPEF and functional SDC give a worst setup slack of +13.31 ps, and in shift at FF
a worst hold slack of +1.31 ps, which are the sign-off's figures.
The LEF lines are the same as run 9's. The 45 GDS LAYER lines are also the same as run 9's and are left out of the
excerpt below, and so are the shift mode's COMPARE and PORTS lines, which read 0.0 ps and 0.01 ps or less as well.

.. code-block:: text

   LEF MACRO tsu class BLOCK, 204.444 x 136.080 um
   LEF SUPPLY VSS GROUND: 19 shapes on M9
   LEF SUPPLY VDD POWER: 19 shapes on M9
   LEF PINS 1598 (1594 signal, 2 clock, 1 ground, 1 power)
   LEF PINS signal east M4 296
   LEF PINS signal east M6 221
   LEF PINS signal north M5 324
   LEF PINS signal south M5 238
   LEF PINS signal west M4 296
   LEF PINS signal west M6 221
   LEF PINS supply inside M9 2
   LEF OBS M1 whole block
   LEF OBS M2 whole block
   LEF OBS M3 whole block
   LEF OBS M4 whole block
   LEF OBS M5 whole block
   LEF OBS M6 whole block
   LEF OBS M7 whole block
   LEF OBS M8 whole block
   GDS TOP tsu
   GDS OUTLINE 0.000 0.000 204.444 136.080 um, database unit 0.00025 um
   GDS CELLS decap 44842
   GDS CELLS filler 37442
   GDS CELLS logic 61770
   GDS CELLS sram 8
   GDS CELLS tap 2064
   GDS CELLS via 756400
   GDS EMPTY fakeram_256x64
   TIMING func/SS: worst slack max 13.31, worst slack min 18.16, tns max 0.00
   TIMING shift/FF: worst slack max 884.43, worst slack min 1.31, tns max 0.00
   STAGE flat_ocv func FF max 772.06 pass_through.first_data[16]$_DFF_P_/QN pass_through.bus_out_data[16]$_DFF_P_/D
   STAGE flat_ocv func FF min 15.06 pass_through.first_data[131]$_DFF_P_/QN pass_through.bus_out_data[131]$_DFF_P_/D
   STAGE flat func FF max 797.72 pass_through.first_data[16]$_DFF_P_/QN pass_through.bus_out_data[16]$_DFF_P_/D
   STAGE flat func FF min 19.28 pass_through.first_valid$_DFF_P_/QN pass_through.crd_out[1]$_DFF_P_/SI
   MINIMUM func FF: 1270 clock-to-output tables moved earlier by 3.65 to 14.07 ps (most on scan_out[7] cell_fall), in tsu_func_ff_min.lib
   SRAM func FF: 8 SRAMs, 0 paths from inputs to their pins, 0 from them to outputs
   INSERTION func FF core_clk: 10023 sinks, min 208.0, max 240.5, flop mean 224.0, budget reference 220.6 ps (8 SRAM clock pins, 218.5 to 235.8)
   INSERTION func FF ring_clk: 84 sinks, min 81.0, max 84.7, flop mean 82.7, budget reference 81.0 ps (0 SRAM clock pins, 0.0 to 0.0)
   STAGE flat_ocv func SS max 592.86 pass_through.first_data[471]$_DFF_P_/QN pass_through.bus_out_data[471]$_DFF_P_/D
   STAGE flat_ocv func SS min 44.40 pass_through.first_valid$_DFF_P_/QN pass_through.crd_out[1]$_DFF_P_/SI
   STAGE flat func SS max 638.42 pass_through.first_data[471]$_DFF_P_/QN pass_through.bus_out_data[471]$_DFF_P_/D
   STAGE flat func SS min 47.53 pass_through.first_valid$_DFF_P_/QN pass_through.crd_out[1]$_DFF_P_/SI
   MINIMUM func SS: 1270 clock-to-output tables moved earlier by 8.02 to 27.88 ps (most on vout_valid cell_fall), in tsu_func_ss_min.lib
   SRAM func SS: 8 SRAMs, 0 paths from inputs to their pins, 0 from them to outputs
   INSERTION func SS core_clk: 10023 sinks, min 342.4, max 395.9, flop mean 371.0, budget reference 364.3 ps (8 SRAM clock pins, 360.6 to 388.3)
   INSERTION func SS ring_clk: 84 sinks, min 132.2, max 138.6, flop mean 135.0, budget reference 131.7 ps (0 SRAM clock pins, 0.0 to 0.0)
   MINIMUM shift FF: 1270 clock-to-output tables moved earlier by 3.65 to 14.07 ps (most on scan_out[7] cell_fall), in tsu_shift_ff_min.lib
   MINIMUM shift SS: 1270 clock-to-output tables moved earlier by 8.02 to 27.88 ps (most on vout_valid cell_fall), in tsu_shift_ss_min.lib
   COMPARE func/FF  core_clk input       max    274.79    294.23    294.23     0.0  bus_in_valid
   COMPARE func/FF  core_clk input       min      3.64     28.66     28.66     0.0  row_valid
   COMPARE func/FF  core_clk output      max    266.45    276.14    276.14     0.0  bus_out_data[64]
   COMPARE func/FF  core_clk output      min     33.00     35.15     35.15     0.0  vout_data[29]
   COMPARE func/FF  ring_clk input       max    252.00    269.03    269.03     0.0  scan_in[8]
   COMPARE func/FF  ring_clk input       min     13.33     23.50     23.50     0.0  ring_in_data[3]
   COMPARE func/FF  ring_clk output      max    418.36    420.82    420.82     0.0  scan_out[8]
   COMPARE func/FF  ring_clk output      min     26.29     28.10     28.10     0.0  scan_out[8]
   COMPARE func/FF  core_clk pass_input  max    274.79    294.23    294.23     0.0  bus_in_valid
   COMPARE func/FF  core_clk pass_input  min      7.44     31.92     31.92     0.0  bus_in_data[24]
   COMPARE func/FF  core_clk pass_output max    266.45    276.14    276.14     0.0  bus_out_data[64]
   COMPARE func/FF  core_clk pass_output min     38.73     41.19     41.19     0.0  bus_out_data[5]
   COMPARE func/SS  core_clk input       max    100.82    145.43    145.43     0.0  fac_valid
   COMPARE func/SS  core_clk input       min     16.58     59.24     59.24     0.0  fac_valid
   COMPARE func/SS  core_clk output      max    125.13    141.55    141.55     0.0  bus_out_data[120]
   COMPARE func/SS  core_clk output      min     77.06     81.54     81.54     0.0  vout_data[29]
   COMPARE func/SS  ring_clk input       max    109.18    136.98    136.98     0.0  scan_in[8]
   COMPARE func/SS  ring_clk input       min     43.09     60.34     60.34     0.0  ring_in_data[3]
   COMPARE func/SS  ring_clk output      max    336.73    343.08    343.08     0.0  scan_out[8]
   COMPARE func/SS  ring_clk output      min     84.16     89.01     89.01     0.0  scan_out[8]
   COMPARE func/SS  core_clk pass_input  max    157.16    193.25    193.25     0.0  bus_in_valid
   COMPARE func/SS  core_clk pass_input  min     37.85     79.30     79.30     0.0  bus_in_data[24]
   COMPARE func/SS  core_clk pass_output max    125.13    141.55    141.55     0.0  bus_out_data[120]
   COMPARE func/SS  core_clk pass_output min     80.54     85.20     85.20     0.0  bus_out_data[393]
   PORTS func/FF input max: 923 ports, model-flat -0.01 to 0.01 ps (most on fac_data[156]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/FF input min: 923 ports, model-flat -0.01 to 0.00 ps (most on bus_in_data[0])
   PORTS func/FF output max: 635 ports, model-flat -0.01 to 0.01 ps (most on vout_data[33])
   PORTS func/FF output min: 635 ports, model-flat 0.00 to 0.01 ps (most on bus_out_data[182])
   PORTS func/SS input max: 923 ports, model-flat -0.01 to 0.01 ps (most on bus_in_data[264]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/SS input min: 923 ports, model-flat 0.00 to 0.01 ps (most on bus_in_data[165])
   PORTS func/SS output max: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[21])
   PORTS func/SS output min: 635 ports, model-flat -0.01 to 0.01 ps (most on ring_out_data[11])

The columns of the COMPARE lines are mode and corner, clock, group, side, the worst slack with the SDC's derates,
flat timing nominal, the model, the difference and the port. The STAGE lines give the worst path from a
pass-through stage-1 flop to a stage-2 flop, with the derates and nominal. The INSERTION lines give each clock's
insertion delay from its pin, nominal, as ``doc/integration.rst`` uses it.
The reset pins are timed in flat timing only, since their 1 ns bound is an exception that the models can't carry.
The SRAM timing rests on the typical-only view, so the figures through an SRAM are estimates.

Against run 9
=============

The layout has 4,908 fewer logic cells than run 9's. Of these, 3,460 are hold cells (run 12 has 2,891 HB hold cells,
run 9 had 6,351 BUFx2), and most of the rest is the smaller clock tree of release 1.3 (``runs/012-release.rst``).
The worst input hold at FF with the derates, which was negative in run 9, is now positive.

.. list-table:: Views of run 9 and run 12
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 9
     - Run 12
   * - GDS logic cells
     - 66,678
     - 61,770
   * - GDS decap cells
     - 42,816
     - 44,842
   * - GDS filler cells
     - 38,282
     - 37,442
   * - GDS vias
     - 787,299
     - 756,400
   * - core_clk budget reference at SS, FF (ps)
     - 363.3, 221.2
     - 364.3, 220.6
   * - ring_clk budget reference at SS, FF (ps)
     - 129.0, 80.4
     - 131.7, 81.0
   * - Largest minimum-table shift at SS (ps)
     - 27.81, ``scan_out[7]``
     - 27.88, ``vout_valid``
   * - Largest minimum-table shift at FF (ps)
     - 14.86, ``scan_out[7]``
     - 14.07, ``scan_out[7]``
   * - Worst input hold at FF with the derates (ps)
     - -2.50, ``fac_data[34]``
     - +3.64, ``row_valid``
   * - Worst input setup at SS with the derates (ps)
     - 101.54, ``bus_in_valid``
     - 100.82, ``fac_valid``
   * - Worst output setup at SS with the derates (ps)
     - 108.05, ``bus_out_data[227]``
     - 125.13, ``bus_out_data[120]``
   * - Stage-to-stage setup at SS, nominal and with the derates (ps)
     - 632.5, 586.3
     - 638.42, 592.86
   * - Stage-to-stage hold at FF, nominal and with the derates (ps)
     - 19.6, 15.8
     - 19.28, 15.06
