First synthesis and the choice of LANES
=======================================

The first full synthesis (``make flow-synth``, Yosys with the flow's area script, LVT at SS, 833 ps) was run
on the whole RTL at LANES = 4 and again at LANES = 3, before any placement. The counts include the eight SRAMs
and the buffers that synthesis leaves between names.

.. list-table::
   :header-rows: 1

   * - LANES
     - commit
     - cells
     - flops
     - buffers
     - area (um2)
   * - 4
     - working tree before db1ddd6
     - 76,979
     - 9,821
     - 5,642
     - 12,101
   * - 3
     - db1ddd6
     - 69,880
     - 8,969
     - 4,906
     - 11,151

The plan expected about 50,000 placed cells at four lanes. Each lane came out at about 7,850 cells, over half of
them in the four 81-bit alignment shifters and the product adders, and the two reductions and two rounding
units add about 22,000 more. Three lanes come nearest the plan's size within the accepted range of 3 to 6, so
LANES is 3. The cycle model gives 3.000 blocks per cycle on banded rows and 2.702 on random columns at three
lanes, against scaled targets of 2.4 and 1.875.

Lines from the synthesis report at LANES = 3::

    69880 1.12E+04 cells
     8969  2615.36   DFFHQNx1_ASAP7_75t_L
        5    1.312   ICGx1_ASAP7_75t_R
        8  2751.88   fakeram7_256x32
    Chip area for module '\loden_spmv': 11151.490900
