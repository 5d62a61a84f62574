Early forward selects and a shallower clock tree
================================================

Run 13 left revision B 0.161 ns short of setup at sign-off, in the forwarding
adders of both site banks. Run 14 placed both levels again from commit
44cca95 (seven threads, as in run 13) and reran the clock tree and global
route in scratch folders, four threads each, to find where the time goes and
what the tree can give back.

Cause
-----

At placement, with ideal clocks, the worst path of revision B started at the
bank's ``sel_wdata`` register::

    Startpoint: u_bank1.sel_wdata$_DFF_PN0_
    Endpoint: u_bank1.fwd1_data[4]$_DFF_P_
         7    0.082    0.280    0.547    0.547 ^ u_bank1.sel_wdata$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         3    0.095    0.098    0.253    0.800 ^ place39710/X (sg13g2_buf_8)
         5    0.051    0.170    0.316    1.116 ^ place39709/X (sg13g2_buf_2)
                                        -0.362   slack (VIOLATED)

Each select register of a bank (``sel_data``, ``sel_near``, ``sel_far`` and
``sel_wdata``) drives one input of all 64 forward-mux bits, spread along both
memories of the bank, so 0.57 ns of the path is the select's own fan-out tree
ahead of the 24-bit adders and the saturation mux. The registers' own inputs
come from a register or a 9-bit address compare, with several nanoseconds to
spare. After the tree the worst paths of the bank started at ``rd_data`` and
``calc_wdata`` registers clocked 0.45 to 0.49 ns later than the ``fwd1_data``
registers that capture them, and the 5% derate on a tree of 3.4 ns mean
latency added about 0.14 ns on the divergent part.

Changes
-------

- The tree stage moves each select register up its own branch of the tree to
  the first buffer output that leads its leaf by at least 0.4 ns at slow and
  has room under the fanout limit (CTS_EARLY_REGISTERS, CTS_EARLY_LEAD_NS).
  The leads came out at 0.45 to 0.70 ns, in steps of one tree level.
- Tree buffers every 200 um rather than 100 um (CTS_BUF_DISTANCE). The mean
  flop latency at slow fell from 3.37 to 2.95 ns on revision A and from 3.36
  to 2.89 ns on revision B, with about 200 fewer tree buffers.
- A tap at 200 um spacing put nine loads on one tree buffer once global
  route had added the antenna diode beside each memory clock pin. Memory and
  early-register taps now count each memory clock pin twice.

Results
-------

Worst setup slack and TNS in ns, as the flow reads them with sign-off's
corner factors and derates, and the mean flop latency of core_clk at slow.

.. list-table::
   :header-rows: 1

   * - level, tree
     - mean latency (ns)
     - clock tree WNS / TNS
     - global route WNS / TNS
     - hold at global route
   * - A, run 13 (100 um, no early selects)
     - about 3.4
     - -0.108 / not recorded
     - -0.192 / -0.38
     - met
   * - A, early selects, 100 um
     - 3.372
     - -0.110 / -0.913
     - -0.189 / -1.002
     - +0.031
   * - A, early selects, 200 um (kept)
     - 2.953
     - -0.034 / -0.034
     - -0.138 / -0.636
     - +0.031
   * - B, run 13 (100 um, no early selects)
     - about 3.4
     - -0.618 / not recorded
     - -0.187 / -0.46
     - met
   * - B, early selects, 100 um
     - 3.358
     - -0.581 / -1.833
     - -0.060 / -0.169
     - +0.030
   * - B, early selects, 200 um (kept)
     - 2.893
     - -0.489 / -0.970
     - -0.082 / -0.216
     - +0.039

Every run routed globally with no overflow. At 100 um revision B read 22 ps
better at global route and revision A 51 ps worse. The 200 um tree was kept
for both levels, because its worst level is the better one and the shorter
insertion delay lowers the derate that sign-off applies to every path.

Not checked here: detailed routing and sign-off of these settings. Those come
from the clean rebuild that follows this record.
