=====================================
Views read-back on run 6b's database
=====================================

``make views`` ran on run 6b's final database (the one signed off OPEN in ``runs/006-closure.rst``) with two
threads, and read each view back with the tool that uses it.
The method and the columns are those of the run 3 record (*Views read-back on run 3*).
Excerpt of its log:

.. code-block:: text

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
   VIEWS DONE in /work/main/build/tsu/views
   COMPARE func/FF  core_clk input       max    236.89    257.99    257.99     0.0  bus_in_valid
   COMPARE func/FF  core_clk input       min     -6.03     18.29     18.29     0.0  fac_data[66]
   COMPARE func/FF  core_clk output      max    257.95    268.05    268.05     0.0  bus_out_data[100]
   COMPARE func/FF  core_clk output      min     43.91     46.65     56.22    9.57  vout_data[40]
   COMPARE func/FF  ring_clk input       max    243.17    260.57    260.57     0.0  scan_in[8]
   COMPARE func/FF  ring_clk input       min      9.26     19.02     19.02     0.0  ring_in_data[0]
   COMPARE func/FF  ring_clk output      max    430.59    432.46    432.46     0.0  scan_out[8]
   COMPARE func/FF  ring_clk output      min     25.24     26.99     34.36    7.37  scan_out[8]

Of the 48 comparisons between each Liberty model and flat timing of the same database at the same corner and mode,
every maximum agrees to 0.0 ps, and the minimum clock-to-output of the models is late by up to 19.82 ps (shift/SS core_clk pass_output, bus_out_data[391]), as on run 3.
The SRAM timing in both rests on the typical-only view, so the figures through an SRAM are estimates.
