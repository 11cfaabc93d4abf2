place-1: first placement of the full design
===========================================

The first run of the whole flow on the RTL at LANES = 3 (``make flow-place``, NUM_CORES = 8), on the working
tree that became commit 24053d1. Clocks are ideal, parasitics are estimated from placement, and the SDC is the
func mode's with its 5% derates, 10% on the SRAMs and 25 ps of setup uncertainty.

Floorplan
---------

The scan swap turned all 8,970 flops into SDFH flops before the outline was sized. The script then found 8,680
um2 of cells and 2,809 um2 of SRAM and chose a core of 179.28 by 118.80 um (aspect 1.509) at 53.9%::

    core 179.280 x 118.800 um, cells 8680.4 um2, SRAMs 2809.0 um2, utilization 0.5394

After placement, with taps and the port and repair buffers, the design stands at 55%::

    Design area 11652 um^2 55% utilization.

Timing
------

The first run freed ``scan_en`` from its case analysis for the whole placement stage, as the flow does for
hold repair. Its 416.5 ps input delay and its fanout of 8,970 scan-enable pins then made every flop a setup
endpoint, and the stage ended at -190.6 ps with 8,628 violating endpoints::

    Endpoint: term0[448]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    ...  load_slew273/Y (BUFx16f_ASAP7_75t_SL)
    -190.6   slack (VIOLATED)

``scan_en`` is static in functional operation and shift runs at 5 ns, so those paths never bind. The stage now
frees ``scan_en`` only while the ports and fanouts are buffered and holds it again for setup repair. Repair then
started from 317 violating endpoints at -15.8 ps and ended met::

    0* |  -15.826 | ... | 317 | u_gather.g_slot\[13\].value_q\[22\]$_DFF_P_/D
    place: setup at SS, WNS 9.532930039035616 ps, TNS 0.0 ps
    place: hold at FF, WNS -14.75336872458359 ps, TNS -1049.5406807835573 ps

.. list-table:: worst setup slack by unit at SS, after repair
   :header-rows: 1

   * - unit
     - slack (ps)
   * - ``u_gather`` (arbiter, ``request_q[3]`` to ``request_q[9]``, 25 levels)
     - 9.5
   * - ``free_count``
     - 10.6
   * - ``m_axis_tdata`` registers
     - 14.7
   * - ``u_stream_out``
     - 17.3
   * - ``u_xstore``
     - 35.6
   * - ``u_counters``
     - 59.5
   * - ``u_y`` (reduction and rounding)
     - 71.5
   * - ``u_unpack``
     - 73.8
   * - ``u_stream_in``
     - 90.6
   * - ``u_lane``
     - 100.1

The gather's grant loop is the worst path, as the plan expected, and the lanes keep 100 ps. Hold at FF misses
by up to 14.8 ps at the SRAM address and enable pins, which is left for hold repair after the clock tree.

Size and Vt
-----------

64,484 placed cells without the 4,511 taps and the 8 SRAMs. The mix is 99.7% LVT, 0.3% RVT and 13 SLVT cells,
since synthesis maps to LVT and repair swapped only 15 cells. The RVT floor is left to the recovery ECO.

Not checked here
----------------

The IR drop was estimated outside sign-off at the typical corner with 0.2 activity on every input and no clock
tree. It gave 4.1% on VDD and 3.1% on VSS with M5 straps at 2.7 um, against the 2.5% limit, with the hot spot at
the row ends beside the south SRAM halos. This is only an estimate; the drop is judged at sign-off with the bench's
workload. Global placement reports -833 ps as its own worst slack while STA on the same database reads -25 ps at
worst; the cause was not found.
