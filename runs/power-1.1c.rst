Power breakdown of release-1.1c
===============================

This record splits the power of run release-1.1c's recovered database (commit 343578b) by group, by unit and by
register group, as the starting point of release 1.2's dynamic power recovery. ``make power-breakdown`` times
every cell at TT in OpenSTA on the activity and the TT parasitics that signoff's power check recorded for the
banded workload, and takes a register's clock pin share as its internal power with only its clock toggling
(``flow/power.tcl``). ``flow/power_breakdown.py`` sums the cells by group and by the unit that ``flow/units.py``
gives each cell. Our session reads 0.18 mW less than signoff's power check, most of it in the port loads, which
signoff takes from its own SDC.

Total 78.64 mW, of which the SRAMs 34.90 mW (8.0 mW of it added as 1.0 mW per SRAM) and the standard cells 43.74 mW.
Signoff's power check read 78.82 mW in all and 43.81 mW in the standard cells.

By group
--------

The clock tree holds the tree buffers, the clock gates and their copies, the balancing buffers and the tree's
load cells. The repair and port buffers are those that placement and timing repair added (``place``, ``rebuffer``,
``wire``, ``split`` and the port buffers). The SRAM row is Liberty's power plus the 1.0 mW per SRAM that the
specification adds, and rests on the typical-only model, so it is an estimate.

========================  =====  =====
group                     mW     share
========================  =====  =====
clock tree                9.81   12.5%
register clock pins       9.13   11.6%
register data and output  6.30   8.0%
combinational logic       12.26  15.6%
repair and port buffers   5.58   7.1%
hold buffers              0.62   0.8%
SRAMs                     33.87  43.1%
leakage                   1.08   1.4%
========================  =====  =====

By unit
-------

======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====
unit                    tree  clock pins  reg data  logic  buffers  hold  SRAMs  leakage  total
======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====
stream in               1.37  1.56        0.87      0.30   0.48     0.54  0.00   0.00     5.11
unpacker                0.29  0.31        0.09      0.17   0.38     0.00  0.00   0.00     1.24
gather                  2.48  1.34        1.52      2.95   3.15     0.01  0.00   0.03     11.48
x store                 0.53  0.40        0.11      0.16   0.20     0.06  25.87  1.03     28.37
lanes                   2.13  2.17        2.21      5.82   0.98     0.00  0.00   0.01     13.33
reduction and rounding  1.41  1.47        1.14      2.57   0.18     0.00  0.00   0.01     6.78
stream out              1.18  1.34        0.23      0.25   0.18     0.00  0.00   0.00     3.17
counters                0.30  0.36        0.09      0.01   0.01     0.00  0.00   0.00     0.77
registers               0.13  0.14        0.03      0.00   0.02     0.00  0.00   0.00     0.33
top level               0.00  0.03        0.01      0.02   0.01     0.00  0.00   0.00     0.06
======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====

Register groups
---------------

The 30 register groups with the most power. "clocked" is the share of cycles in which the clock pin sees an edge,
and "toggles" the output transitions per register per cycle.

==============================================  ======================  ====  ============  =======  =======  =======
register group                                  unit                    bits  clock pin mW  data mW  clocked  toggles
==============================================  ======================  ====  ============  =======  =======  =======
u_stream_in.fifo_q[][]                          stream in               1036  1.233         0.429    1.00     0.110
u_stream_out.data_q[][]                         stream out              1024  1.219         0.180    1.00     0.006
term1[]                                         lanes                   486   0.536         0.503    0.92     0.310
term0[]                                         lanes                   486   0.538         0.499    0.92     0.308
u_stream_in.capture_beat_q[]                    stream in               259   0.316         0.426    1.00     0.468
u_lane[].lane_unit.g_product[].significand_2[]  lanes                   276   0.303         0.387    0.92     0.452
u_lane[].lane_unit.g_product[].sum_1[]          lanes                   276   0.308         0.357    0.92     0.425
lane_value[]                                    gather                  192   0.234         0.377    1.00     0.458
u_gather.g_slot[].value_q[]                     gather                  1024  0.221         0.350    0.18     0.086
u_lane[].lane_unit.g_product[].carry_1[]        lanes                   252   0.282         0.247    0.92     0.285
u_gather.read_value_q[][]                       gather                  192   0.233         0.236    1.00     0.458
sum[]                                           reduction and rounding  186   0.224         0.195    1.00     0.348
carry[]                                         reduction and rounding  182   0.220         0.180    1.00     0.316
u_xstore.u_bank[].sram_bank.write_data[]        x store                 256   0.312         0.066    1.00     0.015
u_y[].round.total_1[]                           reduction and rounding  184   0.223         0.152    1.00     0.262
u_y[].reduce.tree_sum[]                         reduction and rounding  166   0.182         0.183    0.92     0.342
u_y[].round.magnitude_2[]                       reduction and rounding  186   0.225         0.122    1.00     0.174
u_y[].reduce.tree_carry[]                       reduction and rounding  164   0.180         0.143    0.92     0.305
lane_x[]                                        gather                  96    0.117         0.182    1.00     0.456
u_unpack.index_column_q[][]                     unpacker                176   0.214         0.054    1.00     0.051
u_gather.age_q[]                                gather                  120   0.147         0.113    1.00     0.265
snap_data[]                                     counters                144   0.171         0.038    1.00     0.001
u_gather.same_bank[]                            gather                  120   0.147         0.052    1.00     0.061
u_lane[].lane_unit.g_product[].shift_2[]        lanes                   72    0.079         0.106    0.92     0.411
u_lane[].lane_unit.g_product[].shift_1[]        lanes                   72    0.080         0.084    0.92     0.411
result[]                                        reduction and rounding  64    0.077         0.070    1.00     0.373
u_y[].round.kept_3[]                            reduction and rounding  50    0.061         0.059    1.00     0.432
u_xstore.address_q[][]                          x store                 64    0.078         0.036    1.00     0.162
m_axis_tdata[]                                  stream out              64    0.078         0.027    1.00     0.099
u_gather.issue_select_q[][]                     gather                  48    0.059         0.033    1.00     0.114
==============================================  ======================  ====  ============  =======  =======  =======

Registers that are clocked in every cycle and toggle less than 0.15 times per cycle:

========================================  ==========  ====  ============  =======
clocked every cycle, holding              unit        bits  clock pin mW  toggles
========================================  ==========  ====  ============  =======
u_stream_in.fifo_q[][]                    stream in   1036  1.233         0.110
u_stream_out.data_q[][]                   stream out  1024  1.219         0.006
u_xstore.u_bank[].sram_bank.write_data[]  x store     256   0.312         0.015
u_unpack.index_column_q[][]               unpacker    176   0.214         0.051
snap_data[]                               counters    144   0.171         0.001
u_gather.same_bank[]                      gather      120   0.147         0.061
m_axis_tdata[]                            stream out  64    0.078         0.099
u_gather.issue_select_q[][]               gather      48    0.059         0.114
u_counters.pass_total[]                   counters    48    0.058         0.000
u_counters.block_total[]                  counters    48    0.058         0.057
u_counters.stall_total[]                  counters    48    0.058         0.000
u_regs.pass_mirror[]                      registers   48    0.029         0.000
u_regs.block_mirror[]                     registers   48    0.029         0.007
u_regs.stall_mirror[]                     registers   48    0.028         0.000
u_unpack.index_empty_q[]                  unpacker    16    0.020         0.000
u_unpack.index_end_q[]                    unpacker    16    0.020         0.029
u_stream_out.last_q[]                     stream out  16    0.019         0.000
hrdata[]                                  registers   32    0.019         0.000
u_unpack.need_q[][]                       unpacker    12    0.015         0.000
u_unpack.need_flush_q[][]                 unpacker    12    0.015         0.038
u_gather.flags_q[][]                      gather      12    0.014         0.077
u_unpack.x_address[]                      unpacker    8     0.010         0.008
u_regs.pass_high[]                        registers   16    0.010         0.000
u_regs.block_high[]                       registers   16    0.010         0.000
u_regs.stall_high[]                       registers   16    0.010         0.000
pass_end_pipe_q[]                         top level   8     0.010         0.001
========================================  ==========  ====  ============  =======

Clock gates, with the share of clk edges that each passes, over its copies:

==================================  =====  ====
clock gate                          cells  open
==================================  =====  ====
u_gather.g_slot[0].slot_gate.gate   6      0.23
u_gather.g_slot[10].slot_gate.gate  6      0.18
u_gather.g_slot[11].slot_gate.gate  6      0.18
u_gather.g_slot[12].slot_gate.gate  6      0.17
u_gather.g_slot[13].slot_gate.gate  6      0.17
u_gather.g_slot[14].slot_gate.gate  6      0.12
u_gather.g_slot[15].slot_gate.gate  6      0.06
u_gather.g_slot[1].slot_gate.gate   6      0.23
u_gather.g_slot[2].slot_gate.gate   6      0.23
u_gather.g_slot[3].slot_gate.gate   6      0.18
u_gather.g_slot[4].slot_gate.gate   6      0.18
u_gather.g_slot[5].slot_gate.gate   6      0.18
u_gather.g_slot[6].slot_gate.gate   6      0.18
u_gather.g_slot[7].slot_gate.gate   6      0.18
u_gather.g_slot[8].slot_gate.gate   6      0.18
u_gather.g_slot[9].slot_gate.gate   6      0.18
u_lane[0].lane_unit.gate.gate       1      0.92
u_lane[1].lane_unit.gate.gate       1      0.92
u_lane[2].lane_unit.gate.gate       1      0.92
u_y[0].reduce.tree_gate.gate        1      0.92
u_y[1].reduce.tree_gate.gate        1      0.92
==================================  =====  ====

Random-column workload
----------------------

``make power-random`` runs signoff's power check on the ``test=random_columns`` run. It read 73.96 mW, of which
38.99 mW in the standard cells. This figure is reported, not judged.

========================  =====  =====
group                     mW     share
========================  =====  =====
clock tree                9.30   12.6%
register clock pins       8.73   11.8%
register data and output  5.50   7.4%
combinational logic       10.07  13.6%
repair and port buffers   4.66   6.3%
hold buffers              0.63   0.9%
SRAMs                     33.86  45.9%
leakage                   1.08   1.5%
========================  =====  =====

What follows
------------

Registers that hold most cycles draw 3.2 mW in their clock pins, and their leaf buffers and nets about another 2
mW: the input FIFO, the output FIFO's data, the x write data, the held index beat and the counter snapshot. The
input FIFO writes one entry a cycle at most, the output FIFO one per result, and the other three groups are
written once in many cycles. The gather slots already have gates and are open in 18% of cycles, the lanes and
reductions in 92%. The clock tree's 488 BUFx12 leaf buffers draw 6.5 mW, 13.3 uW each. The data paths (lanes,
reduction, gather) toggle with the data at close to the stream's full rate on this workload, which gates cannot
change. Release 1.2 puts clock gates on the holding registers first (loden-spmv specification, section Power, clock tree and Vt).

Hold buffers
------------

The 2,546 hold buffers draw 0.62 mW. Traced back through buffers to the net that they delay, 1,356 of them, with
0.54 mW, sit on the ``s_axis_tdata`` inputs, about five a bit, and 784 more on internal nets draw 0.05 mW. A
stream input has a minimum input delay of 0 ps from the mean clock arrival, and its capture register needs its
hold time, the 8 ps hold uncertainty and the 10 ps port hold margin on top, at FF, where the buffers are fastest.
The need comes from the port budget and the margin, which this release keeps, so the buffers stay. The internal
hold buffers, where the skew between gated and ungated branches would show, draw 0.05 mW in all, so what needs
them was not traced further.
