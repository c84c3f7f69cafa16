=============================
Views read-back on run 8
=============================

``make bad-inputs`` built the views with ``scripts/views.sh`` from run 8's final database (the release run,
``runs/008-release.rst``) at 3 threads and read each back with the tool that uses it.
Each Liberty model now has a min library beside it (``doc/integration.rst``, Timing models), and the read-back reads
the two together, as a chip's timer will, and fails if a maximum differs from flat timing of the same database by
more than 0.05 ps or a minimum is later by more than that.
It passed. Excerpt of ``readback/summary.txt``:

.. code-block:: text

   LEF PINS 1598 (1594 signal, 2 clock, 1 ground, 1 power)
   LEF PINS signal east M4 296
   LEF PINS signal east M6 221
   LEF PINS signal north M5 324
   LEF PINS signal south M5 238
   LEF PINS signal west M4 296
   LEF PINS signal west M6 221
   LEF PINS supply inside M9 2
   GDS TOP tsu
   GDS OUTLINE 0.000 0.000 204.444 136.080 um, database unit 0.00025 um
   MINIMUM func FF: 1270 clock-to-output tables moved earlier by 3.67 to 14.95 ps (most on scan_out[7] cell_fall), in tsu_func_ff_min.lib
   MINIMUM func SS: 1270 clock-to-output tables moved earlier by 7.77 to 27.97 ps (most on scan_out[7] cell_rise), in tsu_func_ss_min.lib
   MINIMUM shift FF: 1270 clock-to-output tables moved earlier by 3.67 to 14.95 ps (most on scan_out[7] cell_fall), in tsu_shift_ff_min.lib
   MINIMUM shift SS: 1270 clock-to-output tables moved earlier by 7.77 to 27.97 ps (most on scan_out[7] cell_rise), in tsu_shift_ss_min.lib
   COMPARE func/FF  core_clk input       max    244.55    265.39    265.39     0.0  bus_in_valid
   COMPARE func/FF  core_clk input       min    -12.88     11.57     11.57     0.0  fac_data[220]
   COMPARE func/FF  core_clk output      max    269.13    278.69    278.69     0.0  bus_out_data[165]
   COMPARE func/FF  core_clk output      min     39.70     42.21     42.21     0.0  vout_data[40]
   COMPARE func/FF  ring_clk input       max    239.76    257.27    257.27     0.0  scan_in[8]
   COMPARE func/FF  ring_clk input       min      7.52     16.93     16.93     0.0  ring_in_data[0]
   COMPARE func/FF  ring_clk output      max    424.58    426.74    426.74     0.0  scan_out[8]
   COMPARE func/FF  ring_clk output      min     32.98     35.14     35.14     0.0  scan_out[8]
   COMPARE func/FF  core_clk pass_input  max    244.55    265.39    265.39     0.0  bus_in_valid
   COMPARE func/FF  core_clk pass_input  min     -4.58     19.57     19.57     0.0  bus_in_data[4]
   COMPARE func/FF  core_clk pass_output max    269.13    278.69    278.69     0.0  bus_out_data[165]
   COMPARE func/FF  core_clk pass_output min     45.29     48.09     48.09     0.0  bus_out_data[332]
   COMPARE func/SS  core_clk input       max    101.84    140.34    140.34     0.0  bus_in_valid
   COMPARE func/SS  core_clk input       min     -0.20     40.02     40.02     0.0  fac_data[32]
   COMPARE func/SS  core_clk output      max    110.69    127.80    127.80     0.0  bus_out_data[100]
   COMPARE func/SS  core_clk output      min     82.99     87.78     87.78     0.0  bus_out_data[332]
   COMPARE func/SS  ring_clk input       max     98.34    126.53    126.53     0.0  scan_in[8]
   COMPARE func/SS  ring_clk input       min     24.41     39.87     39.87     0.0  ring_in_data[0]
   COMPARE func/SS  ring_clk output      max    334.24    340.70    340.70     0.0  scan_out[8]
   COMPARE func/SS  ring_clk output      min     92.18     97.45     97.45     0.0  ring_out_data[7]
   COMPARE func/SS  core_clk pass_input  max    105.68    140.34    140.34     0.0  bus_in_valid
   COMPARE func/SS  core_clk pass_input  min     13.38     54.07     54.07     0.0  bus_in_data[4]
   COMPARE func/SS  core_clk pass_output max    110.69    127.80    127.80     0.0  bus_out_data[100]
   COMPARE func/SS  core_clk pass_output min     82.99     87.78     87.78     0.0  bus_out_data[332]
   COMPARE shift/FF core_clk input       max   5736.13   5763.06   5763.06     0.0  fac_valid
   COMPARE shift/FF core_clk input       min    -12.88     11.57     11.57     0.0  fac_data[220]
   COMPARE shift/FF core_clk output      max   5769.13   5778.69   5778.69     0.0  bus_out_data[165]
   COMPARE shift/FF core_clk output      min     39.70     42.21     42.21     0.0  vout_data[40]
   COMPARE shift/FF ring_clk input       max   5656.28   5678.26   5678.27    0.01  ring_in_valid
   COMPARE shift/FF ring_clk input       min      7.52     16.93     16.93     0.0  ring_in_data[0]
   COMPARE shift/FF ring_clk output      max   5772.92   5782.30   5782.30     0.0  scan_out[8]
   COMPARE shift/FF ring_clk output      min     43.74     46.46     46.46     0.0  ring_out_data[7]
   COMPARE shift/FF core_clk pass_input  max   5794.55   5815.39   5815.39     0.0  bus_in_valid
   COMPARE shift/FF core_clk pass_input  min     -4.58     19.57     19.57     0.0  bus_in_data[4]
   COMPARE shift/FF core_clk pass_output max   5769.13   5778.69   5778.69     0.0  bus_out_data[165]
   COMPARE shift/FF core_clk pass_output min     45.29     48.09     48.09     0.0  bus_out_data[332]
   COMPARE shift/SS core_clk input       max   5526.71   5571.47   5571.47     0.0  vin_valid
   COMPARE shift/SS core_clk input       min     -0.20     40.02     40.02     0.0  fac_data[32]
   COMPARE shift/SS core_clk output      max   5610.69   5627.80   5627.80     0.0  bus_out_data[100]
   COMPARE shift/SS core_clk output      min     82.99     87.78     87.78     0.0  bus_out_data[332]
   COMPARE shift/SS ring_clk input       max   5368.92   5408.66   5408.66     0.0  ring_in_valid
   COMPARE shift/SS ring_clk input       min     24.28     39.87     39.87     0.0  ring_in_data[0]
   COMPARE shift/SS ring_clk output      max   5582.17   5600.64   5600.64     0.0  scan_out[8]
   COMPARE shift/SS ring_clk output      min     92.18     97.45     97.45     0.0  ring_out_data[7]
   COMPARE shift/SS core_clk pass_input  max   5655.68   5690.34   5690.34     0.0  bus_in_valid
   COMPARE shift/SS core_clk pass_input  min     13.38     54.07     54.07     0.0  bus_in_data[4]
   COMPARE shift/SS core_clk pass_output max   5610.69   5627.80   5627.80     0.0  bus_out_data[100]
   COMPARE shift/SS core_clk pass_output min     82.99     87.78     87.78     0.0  bus_out_data[332]
   PORTS func/FF input max: 923 ports, model-flat -0.02 to 0.01 ps (most on ring_in_data[10]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/FF input min: 923 ports, model-flat -0.01 to 0.00 ps (most on bus_in_data[0])
   PORTS func/FF output max: 635 ports, model-flat -0.01 to 0.01 ps (most on ring_out_data[27])
   PORTS func/FF output min: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[263])
   PORTS func/SS input max: 923 ports, model-flat -0.01 to 0.01 ps (most on ring_in_data[39]), timed in flat timing only: core_rst_n, ring_rst_n
   PORTS func/SS input min: 923 ports, model-flat 0.00 to 0.00 ps (most on bus_in_data[0])
   PORTS func/SS output max: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[354])
   PORTS func/SS output min: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[465])
   PORTS shift/FF input max: 923 ports, model-flat -0.01 to 0.01 ps (most on bus_in_data[110])
   PORTS shift/FF input min: 923 ports, model-flat -0.01 to 0.00 ps (most on bus_in_data[0])
   PORTS shift/FF output max: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[103])
   PORTS shift/FF output min: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[263])
   PORTS shift/SS input max: 923 ports, model-flat -0.01 to 0.01 ps (most on bus_in_data[130])
   PORTS shift/SS input min: 923 ports, model-flat 0.00 to 0.00 ps (most on bus_in_data[0])
   PORTS shift/SS output max: 635 ports, model-flat -0.01 to 0.00 ps (most on bus_out_data[0])
   PORTS shift/SS output min: 635 ports, model-flat -0.01 to 0.01 ps (most on bus_out_data[465])

The columns of the COMPARE lines are mode and corner, clock, group, side, the worst slack with the SDC's derates,
flat timing nominal, the model, the difference and the port.
On run 6b's database the model's minimum clock-to-output had been up to 19.8 ps late; with the min libraries every
minimum and maximum agrees with flat timing to 0.02 ps, per group and per port, in both modes at SS and FF.
The reset pins are timed in flat timing only, since their 1 ns bound is an exception that the models can't carry.
The SRAM timing in both rests on the typical-only view, so the figures through an SRAM are estimates.
