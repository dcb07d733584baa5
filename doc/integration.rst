Integration notes
=================

``lzc_top`` is a hard block of 816.5 x 272.2 um (3:1) in ASAP7. It takes a 256-bit AXI4-Stream at
its west edge and returns four 80-bit token streams at its east edge, all on one clock at 1.0 GHz. The
controller carries two of these blocks. Inside are four hardened engines (``lzc_engine``, 383.2 x 121.5
um each) around a spine, 64 SRAM macros with BIST collars, and 38 scan chains. Port behaviour is defined
in the interface specification, and the floorplan and budgets in the plan. Measured figures below name
the run that made them: the engine's databases are those of run R08 and the top's those of run R09.
Neither level is signed off yet (see the README). Timing figures rest on the typical-only SRAM views and
are estimates.

Outline and pins
----------------

The north and south edges face the neighbours and carry no pins. The block uses every layer up to M9
(signals to M7, the supply mesh on M8 and M9), so no chip routing passes over it.

=======  =================================================================  ======
edge     pins                                                               layer
=======  =================================================================  ======
west     ``clk``, ``rst_n``, ``s_axis_*``, ``test_se``, ``test_si[37:0]``,  M4
         ``test_so[37:0]``, ``test_bist_done``, ``test_bist_fail``
east     ``m_tok0_*`` to ``m_tok3_*``                                       M4
north    none
south    none
=======  =================================================================  ======

The 375 west pins and the 328 east pins are placed at every fourth M4 track (0.192 um) in the middle of
their edge, within the span of the spine band. ``clk`` is in the middle of the west group.

Every port is timed from the mean clock arrival at the block's registers. Each input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R``, and each output to drive 10 fF.

=========================================  ==================================================
ports                                      budget
=========================================  ==================================================
every input in ``func`` and ``bist``       500 ps input delay, 0 ps hold
every output in ``func`` and ``bist``      400 ps output delay, 0 ps hold
every port in ``shift``                    40% of the 10 ns period (4 ns), 0 ps hold
=========================================  ==================================================

In ``func`` and ``bist`` the ``test_si`` inputs are given ten cycles, because they reach only scan inputs,
which take data only with ``test_se`` high.

Supply
------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M9 straps, and the chip feeds
them from package bumps. Each rail is on a 40 um grid of 16 um pads, with VDD and VSS offset by 20 um
in both directions, and the pads must land on the M9 straps. That is about 100 pads per rail over the
block.

Inside the block the M9 and M8 mesh runs down to M7 straps over the engines. Those join the engines' M6
straps, which are the engines' supply pins, and the engines carry the supply down through M5 straps and
M1 and M2 rails. The static drop limit of 3% per rail is shared, 2.0% from the bumps to the engines' M6
straps and 1.0% inside each engine. The estimated power is about 0.39 W, of which 200 mW is in the
macros.

Clock and reset
---------------

``clk`` enters on the west edge. It runs at 1.0 GHz in normal operation and BIST and at 100 MHz in scan
shift, and there is no other clock.

The top's tree has a trunk of ``BUFx12`` buffers along the middle of the spine band, one every 80 um
from the clock pin and one at each column of engine ``clk`` pins. Each engine is tapped by a buffer of its
own 3 um inside the band beside its ``clk`` pin, in the middle of its spine edge. The spine's registers
hang on a tree of their own from the same pin. Both are balanced at SS to the engines' insertion delay
as their Liberty views give it: the top takes the midpoint of the views' minimum and maximum clock tree
path as the latency of an engine's registers and adds delay buffers ahead of a tap or a group until all
reach the latest.

The engine views of run R08 give these insertion delays from the engine's ``clk`` pin, as the rising
edge of their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs:

======  ===================  ===================  ==========
corner  minimum              maximum              midpoint
======  ===================  ===================  ==========
SS      291.3 ps             587.4 ps             439.4 ps
TT      222.7 ps             466.1 ps             344.4 ps
FF      182.7 ps             402.0 ps             292.3 ps
======  ===================  ===================  ==========

The top of run R09 was balanced to 459.4 ps, the midpoint of the earlier views from the engine's
clock-tree database. Its measured arrivals (flat timing, run R09) are:

===============================  ===============  ================
point                            SS, late (ps)    FF, late (ps)
===============================  ===============  ================
engine ``clk`` pins              451 to 500       \-
top registers, mean              921.1            564.4
engine registers, mean per copy  880.4 to 939.6   553.7 to 557.9
all registers, skew              357.1            228.9
===============================  ===============  ================

Since the port budgets count from the mean register arrival, the chip's clock tree must clock the
neighbours' registers on these ports in step with that mean (about 921 ps after the ``clk`` pin at SS),
not with the pin. The hand-off SDC names the register that stands for the mean.

``rst_n`` is active low and synchronous to ``clk``. The block has no synchronizer, so the chip must
deliver it already synchronous. It is registered at the pin, and each engine gets a copy from the reset
pipeline. If it is first sampled high at edge m, after at least 4 edges that sampled it low,
``s_axis_tready`` is high after edge m+160, and no beat is taken before then. After reset
``test_bist_done`` and ``test_bist_fail`` are 0 and every token output is invalid. The four-state reset
check on the final netlists of run R09 (``make dft-reset-x-netlist``, both levels linked) finds no
control output unknown after reset.

Source and sink
---------------

The source must:

- interleave the four engines' packets beat by beat with ``s_axis_tdest`` rotating 0, 1, 2, 3 to reach
  32 GB/s, since one engine fed alone takes one beat every four cycles
- start a new packet for every engine after reset, because ``rst_n`` resets its packet state too
- send no configuration beat other than BIST_START for an engine inside that engine's open packet,
  where the beat is dropped (BIST_START is obeyed whatever its ``s_axis_tdest``)
- hold each beat and its valid until it is taken

A token sink may drop ready at any time for any length. The input stalls and no token is lost, and a
token's data and valid hold while it waits.

Engine abstract
---------------

The engine's abstract (``lzc_engine.lef``) is a ``CLASS BLOCK`` of 383.184 x 121.5 um, written from the
routed database of run R08. In its own R0 view all 204 signal pins are on the north edge, on M5, each
0.024 um wide and centred on an M5 track. ``clk`` is at x = 190.176 um, the middle of the edge. The
supply pins are the engine's M6 straps: 0.288 um wide on a 5.376 um pitch, VSS centred at y = 120.08 um
and every 5.376 um below, VDD 0.384 um above each VSS strap, all running from x = 0.54 to 379.62 um.

These rules hold for every copy placed in a top:

- The orientation is R0 (DEF ``N``) in the south row and MX (DEF ``FS``) in the north row, so the pin edge
  faces the spine. Other orientations put the pins on an edge away from the spine or move the straps off
  the top's tracks.
- The x origin is a multiple of 0.432 um, the common multiple of the site width (0.054 um) and the M5
  pitch (0.048 um). Every pin then lies on a top M5 track, and the engine width (880 x 0.432 um) keeps
  the other edge on the grid too.
- The y origin is a multiple of the 0.27 um row. For MX, the origin y plus the engine height must also be
  0.032 um more than a multiple of 0.064 um, so that the mirrored M6 straps land on the top's M6 tracks
  (0.016 + 0.064n um) like those of the R0 copies. The top places the south row at y = 0 and the north
  row at y = 150.66 um.
- The obstruction covers M1 to M6 from x = 0.54 to 379.62 um and y = 0.031 to 121.5 um, so the top routes
  over an engine on M7 and above only. The top's rows and rails stop 1 um short of each engine, and the
  channel between the two engines of a row (9.936 um) holds the top's own cells and routing.
- The top's M7 straps (0.544 um wide, 10.24 um pitch) cross every engine and join its M6 straps through
  V6 arrays. That is the only supply connection. The engine's drop is judged from those M6 straps.

The abstract that the top of run R09 was built with came from the engine's clock-tree database. It
differs from the routed one in implant-layer obstructions, not in pins or straps (sign-off row
``lzc_top:macros:lef/lzc_engine``).

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's SDC splits each cycle between the engine's port register and a register of the top next to
the engine pin. Every delay counts from the mean clock arrival at the engine's registers. The engine's
own sign-off holds it to these budgets.

======  ===============================================  ===============  ================
mode    pins                                             input delay      output delay
======  ===============================================  ===============  ================
func    every input except ``clk`` and ``tok_ready``     500 ps, min 0
func    ``tok_ready``                                    400 ps, min 0
func    every output                                                      500 ps, min 0
bist    as ``func``                                      as ``func``      as ``func``
shift   every input and output                           4 ns, min 0      4 ns, min 0
======  ===============================================  ===============  ================

``tok_ready`` gets less because it drives the token FIFO's pop without a port register. ``test_se`` is held
at 0 in ``func`` and ``bist`` and at 1 in ``shift``. The collar selects are held on the functional side in
``func`` and on the BIST side in ``bist``. Outputs drive 10 fF. The engine's Liberty views carry no input
driver, so the top's own driving cells are timed in its place.

The top meets each engine pin with a register of its own:

- The west engines take their words from the dealer's serializer registers and send their tokens into a
  skid stage (``g_engine[e].g_west.u_token_stage0``) beside their pins. The east engines take their
  words from the second skid stage of the band (``g_engine[e].g_east.u_word_stage1``) and send their
  tokens to the east column's output stage (``g_output[e].u_output_stage``).
- ``tok_ready`` comes from the ready register of that stage. ``word_ready`` of a west engine feeds the
  dealer's lane ready, the one engine output that passes logic before a top register.
- The BIST broadcast drives every engine from the same pipeline registers (two stages from the
  controller), and each engine's ``bist_fail`` bits meet one status register per engine.
- ``rst_n`` comes from the reset pipeline's engine register. ``test_si`` and ``test_so`` pass between the
  engine pins and the top's ports through buffers only.

Flat timing (run R09, both final netlists with their parasitics) measures these paths as follows. Each
figure is the least slack of any path through the inputs or the outputs of any of the four copies.

=====  ======  =====  ========  =========  =============================================================
mode   corner  check  inputs    outputs    worst paths
=====  ======  =====  ========  =========  =============================================================
func   SS      setup  +162.6    +12.8      ``bist_end`` into ``u_engine3``; an engine scan flop to
                                           ``test_so[25]``
func   SS      hold   -27.7     -12.4      ``test_si[18]`` into ``u_engine1``; ``tok_data`` of
                                           ``u_engine3`` into its output stage
func   FF      hold   -16.1     -28.8      the same two paths
shift  SS      setup  +4,876.9  +5,389.9   scan paths
shift  SS      hold   -46.3     -12.4      ``test_si[18]``; ``tok_data`` of ``u_engine3``
shift  FF      hold   -29.2     -28.8      the same two paths
=====  ======  =====  ========  =========  =============================================================

``bist`` gives the same figures as ``func``. Setup through the engine pins keeps at least 159.8 ps on
every functional path (``word_ready`` of ``u_engine1`` into the dealer), so the 500 ps budgets leave room
on both sides. The scan outputs keep only 12.8 ps at 1 GHz, where they never switch. The misses are hold,
on paths to which the budgets give a 0 ps minimum:

- The engine's token registers are clocked early of the engine's mean (its port skew is 102 ps at SS in
  run R08), and the east engines' output stages stand close to the pins, so ``tok_data`` reaches them
  up to 28.8 ps too soon at FF.
- A ``test_si`` port drives an engine's first scan flop through buffers only, and that flop is clocked
  later than the top's mean arrival, which the port's 0 ps hold delay counts from.

The least functional input hold among the paths listed is +21.7 ps at SS (the dealer into
``u_engine1``). The flat reports keep the five worst paths per copy and side, so where scan inputs fill
that list no functional input figure is given. The excerpt of every mode and corner is in the run
records (flat timing, run R09).

Scan
----

Scan is shifted at 100 MHz with ``test_se`` high, which also enables every clock gate. ``test_se`` must
be 0 in normal operation and during BIST. Every flop is a scan flop with only a QN output, so a chain with
an odd number of flops inverts from its scan input to its scan output. The top's own chains hold 833 or
834 flops and each engine chain 954 or 955, within 1.1 times the mean of each level. Each engine chain
passes through the top between its ports and the engine pins on buffers alone.

The map below is traced through the final netlists (top of run R09, engine of run R08), from each
``test_si`` port through buffers, inverters and scan inputs to its ``test_so`` port, and refused if any
chain splits, ends at another port, or misses a scan flop. First and last flop count from the scan
input. The scan shift through every chain passes on the final databases of both levels
(``make dft-scan-shift``).

Generated by scripts/pin_maps.tcl (make handoff-maps) from the final netlists of lzc_top and lzc_engine.

=====  ===============  ===============  ==========  =============  =========  ======  =======  ==============================================================  ==========================================================
chain  scan in          scan out         level       instance       its chain  length  inverts  first flop                                                      last flop
=====  ===============  ===============  ==========  =============  =========  ======  =======  ==============================================================  ==========================================================
0      ``test_si[0]``   ``test_so[0]``   lzc_top     \-             \-         833     yes      ``u_input_buffer.skid_data[272]_reg``                           ``u_input_buffer.skid_data[83]_reg``
1      ``test_si[1]``   ``test_so[1]``   lzc_top     \-             \-         834     no       ``u_input_buffer.skid_data[97]_reg``                            ``u_input_buffer.skid_data[96]_reg``
2      ``test_si[2]``   ``test_so[2]``   lzc_top     \-             \-         834     no       ``u_input_buffer.skid_data[129]_reg``                           ``u_input_buffer.skid_data[139]_reg``
3      ``test_si[3]``   ``test_so[3]``   lzc_top     \-             \-         833     yes      ``u_input_buffer.skid_data[147]_reg``                           ``u_input_buffer.skid_data[160]_reg``
4      ``test_si[4]``   ``test_so[4]``   lzc_top     \-             \-         834     no       ``u_input_buffer.skid_data[203]_reg``                           ``u_input_buffer.skid_data[205]_reg``
5      ``test_si[5]``   ``test_so[5]``   lzc_top     \-             \-         834     no       ``u_input_buffer.skid_data[209]_reg``                           ``u_input_buffer.skid_data[211]_reg``
6      ``test_si[6]``   ``test_so[6]``   lzc_engine  ``u_engine0``  0          954     no       ``u_engine0/u_hash_banks/g_bank[0].new_data_q[27]_reg``         ``u_engine0/u_hash_banks/g_bank[0].new_data_q[23]_reg``
7      ``test_si[7]``   ``test_so[7]``   lzc_engine  ``u_engine0``  1          954     no       ``u_engine0/u_history/g_bank[0].u_high/read_q[66]_reg``         ``u_engine0/u_hash_banks/g_bank[0].u_collar/expect_q_reg``
8      ``test_si[8]``   ``test_so[8]``   lzc_engine  ``u_engine0``  2          954     no       ``u_engine0/u_hash_banks/g_bank[0].u_collar/op_compare_q_reg``  ``u_engine0/u_history/g_bank[0].u_parity/op_data_q_reg``
9      ``test_si[9]``   ``test_so[9]``   lzc_engine  ``u_engine0``  3          955     yes      ``u_engine0/u_history/g_bank[0].u_high/op_addr_q[4]_reg``       ``u_engine0/g_lane[0].u_aligner/source8[49]_reg``
10     ``test_si[10]``  ``test_so[10]``  lzc_engine  ``u_engine0``  4          954     no       ``u_engine0/g_lane[0].u_aligner/source8[48]_reg``               ``u_engine0/g_lane[0].u_aligner/source8[4]_reg``
11     ``test_si[11]``  ``test_so[11]``  lzc_engine  ``u_engine0``  5          954     no       ``u_engine0/g_lane[0].u_aligner/input8[14]_reg``                ``u_engine0/u_history/g_bank[1].u_parity/fail_reg``
12     ``test_si[12]``  ``test_so[12]``  lzc_engine  ``u_engine0``  6          954     no       ``u_engine0/u_ctrl/rst_n_q_reg``                                ``u_engine0/u_ctrl/op_compare_q_reg``
13     ``test_si[13]``  ``test_so[13]``  lzc_engine  ``u_engine0``  7          955     yes      ``u_engine0/u_ctrl/op_write_q_reg``                             ``u_engine0/u_ctrl/op_addr_q[3]_reg``
14     ``test_si[14]``  ``test_so[14]``  lzc_engine  ``u_engine1``  0          954     no       ``u_engine1/u_hash_banks/g_bank[0].new_data_q[27]_reg``         ``u_engine1/u_hash_banks/g_bank[0].new_data_q[23]_reg``
15     ``test_si[15]``  ``test_so[15]``  lzc_engine  ``u_engine1``  1          954     no       ``u_engine1/u_history/g_bank[0].u_high/read_q[66]_reg``         ``u_engine1/u_hash_banks/g_bank[0].u_collar/expect_q_reg``
16     ``test_si[16]``  ``test_so[16]``  lzc_engine  ``u_engine1``  2          954     no       ``u_engine1/u_hash_banks/g_bank[0].u_collar/op_compare_q_reg``  ``u_engine1/u_history/g_bank[0].u_parity/op_data_q_reg``
17     ``test_si[17]``  ``test_so[17]``  lzc_engine  ``u_engine1``  3          955     yes      ``u_engine1/u_history/g_bank[0].u_high/op_addr_q[4]_reg``       ``u_engine1/g_lane[0].u_aligner/source8[49]_reg``
18     ``test_si[18]``  ``test_so[18]``  lzc_engine  ``u_engine1``  4          954     no       ``u_engine1/g_lane[0].u_aligner/source8[48]_reg``               ``u_engine1/g_lane[0].u_aligner/source8[4]_reg``
19     ``test_si[19]``  ``test_so[19]``  lzc_engine  ``u_engine1``  5          954     no       ``u_engine1/g_lane[0].u_aligner/input8[14]_reg``                ``u_engine1/u_history/g_bank[1].u_parity/fail_reg``
20     ``test_si[20]``  ``test_so[20]``  lzc_engine  ``u_engine1``  6          954     no       ``u_engine1/u_ctrl/rst_n_q_reg``                                ``u_engine1/u_ctrl/op_compare_q_reg``
21     ``test_si[21]``  ``test_so[21]``  lzc_engine  ``u_engine1``  7          955     yes      ``u_engine1/u_ctrl/op_write_q_reg``                             ``u_engine1/u_ctrl/op_addr_q[3]_reg``
22     ``test_si[22]``  ``test_so[22]``  lzc_engine  ``u_engine2``  0          954     no       ``u_engine2/u_hash_banks/g_bank[0].new_data_q[27]_reg``         ``u_engine2/u_hash_banks/g_bank[0].new_data_q[23]_reg``
23     ``test_si[23]``  ``test_so[23]``  lzc_engine  ``u_engine2``  1          954     no       ``u_engine2/u_history/g_bank[0].u_high/read_q[66]_reg``         ``u_engine2/u_hash_banks/g_bank[0].u_collar/expect_q_reg``
24     ``test_si[24]``  ``test_so[24]``  lzc_engine  ``u_engine2``  2          954     no       ``u_engine2/u_hash_banks/g_bank[0].u_collar/op_compare_q_reg``  ``u_engine2/u_history/g_bank[0].u_parity/op_data_q_reg``
25     ``test_si[25]``  ``test_so[25]``  lzc_engine  ``u_engine2``  3          955     yes      ``u_engine2/u_history/g_bank[0].u_high/op_addr_q[4]_reg``       ``u_engine2/g_lane[0].u_aligner/source8[49]_reg``
26     ``test_si[26]``  ``test_so[26]``  lzc_engine  ``u_engine2``  4          954     no       ``u_engine2/g_lane[0].u_aligner/source8[48]_reg``               ``u_engine2/g_lane[0].u_aligner/source8[4]_reg``
27     ``test_si[27]``  ``test_so[27]``  lzc_engine  ``u_engine2``  5          954     no       ``u_engine2/g_lane[0].u_aligner/input8[14]_reg``                ``u_engine2/u_history/g_bank[1].u_parity/fail_reg``
28     ``test_si[28]``  ``test_so[28]``  lzc_engine  ``u_engine2``  6          954     no       ``u_engine2/u_ctrl/rst_n_q_reg``                                ``u_engine2/u_ctrl/op_compare_q_reg``
29     ``test_si[29]``  ``test_so[29]``  lzc_engine  ``u_engine2``  7          955     yes      ``u_engine2/u_ctrl/op_write_q_reg``                             ``u_engine2/u_ctrl/op_addr_q[3]_reg``
30     ``test_si[30]``  ``test_so[30]``  lzc_engine  ``u_engine3``  0          954     no       ``u_engine3/u_hash_banks/g_bank[0].new_data_q[27]_reg``         ``u_engine3/u_hash_banks/g_bank[0].new_data_q[23]_reg``
31     ``test_si[31]``  ``test_so[31]``  lzc_engine  ``u_engine3``  1          954     no       ``u_engine3/u_history/g_bank[0].u_high/read_q[66]_reg``         ``u_engine3/u_hash_banks/g_bank[0].u_collar/expect_q_reg``
32     ``test_si[32]``  ``test_so[32]``  lzc_engine  ``u_engine3``  2          954     no       ``u_engine3/u_hash_banks/g_bank[0].u_collar/op_compare_q_reg``  ``u_engine3/u_history/g_bank[0].u_parity/op_data_q_reg``
33     ``test_si[33]``  ``test_so[33]``  lzc_engine  ``u_engine3``  3          955     yes      ``u_engine3/u_history/g_bank[0].u_high/op_addr_q[4]_reg``       ``u_engine3/g_lane[0].u_aligner/source8[49]_reg``
34     ``test_si[34]``  ``test_so[34]``  lzc_engine  ``u_engine3``  4          954     no       ``u_engine3/g_lane[0].u_aligner/source8[48]_reg``               ``u_engine3/g_lane[0].u_aligner/source8[4]_reg``
35     ``test_si[35]``  ``test_so[35]``  lzc_engine  ``u_engine3``  5          954     no       ``u_engine3/g_lane[0].u_aligner/input8[14]_reg``                ``u_engine3/u_history/g_bank[1].u_parity/fail_reg``
36     ``test_si[36]``  ``test_so[36]``  lzc_engine  ``u_engine3``  6          954     no       ``u_engine3/u_ctrl/rst_n_q_reg``                                ``u_engine3/u_ctrl/op_compare_q_reg``
37     ``test_si[37]``  ``test_so[37]``  lzc_engine  ``u_engine3``  7          955     yes      ``u_engine3/u_ctrl/op_write_q_reg``                             ``u_engine3/u_ctrl/op_addr_q[3]_reg``
=====  ===============  ===============  ==========  =============  =========  ======  =======  ==============================================================  ==========================================================

Memory BIST
-----------

BIST has no start pin. It is started in band by a configuration beat and reports on two west pins and
on the token streams.

=====================  ===========  ===============================================================
signal                 direction    use
=====================  ===========  ===============================================================
BIST_START beat        in           ``s_axis_tuser`` = 1, ``s_axis_tlast`` = 1, ``tdata[7:0]`` = 0x80
``test_bist_done``     out          the last BIST run has finished
``test_bist_fail``     out          the last BIST run found a failing macro (OR of all 64 fail bits)
CTRL BIST token        out          one per engine on ``m_tokN_data``, code 4, fail bits in [15:0]
=====================  ===========  ===============================================================

A run goes as follows.

1. The source sends the BIST_START beat. ``s_axis_tready`` goes low after it.
2. Each engine with an open block ends it with its received words, followed by CTRL ABORT. The source
   must still send the rest of each cut packet up to its ``tlast``. The block discards those beats, and
   the controller must send the block again.
3. March C- runs at speed on all 64 macros.
4. ``test_bist_done`` rises and ``test_bist_fail`` is valid. Both hold until the next BIST_START beat
   or reset, and are low after the edge that follows the start beat's take. Each engine sends CTRL BIST and clears its hash banks. ``s_axis_tready`` rises again in the
   cycle after ``test_bist_done`` rises, and beats taken then wait in the spine until the engines have
   cleared their hash banks.

The token sinks must keep taking tokens during the run, because the engines must drain before March C-
starts. ``test_bist_done`` rises within 20,000 cycles of the cycle in which the start beat is taken. The
top bench's BIST run measures the longer of its two runs at 2,644 cycles, both on the RTL and on the top's
final netlist (run R09) with the engine's (run R08) inside (``make bist-rtl bist-netlist``).

A failing read sets the sticky fail flop in its macro's collar. That flop drives one bit of the engine's
``bist_fail`` through buffers alone. The top ORs each engine's 16 bits into a status register of that
engine, registers the four again, and loads ``test_bist_fail`` from their OR in the cycle in which
``test_bist_done`` rises. ``test_bist_fail`` therefore says only that some macro failed; the CTRL BIST
token of engine N gives the macro, with fail bit b in ``m_tokN_data[b]``. With a fault planted in word 255
of every parity macro the bench sees ``test_bist_fail`` high and payload 0xF000 (bits 12 to 15) from every
engine (``make test-bist``).

The map below is traced through the final netlists from each macro's collar fail flop to its
``bist_fail`` bit, and from every bit to the top's status register. It agrees with the macro numbering of
the interface specification.

Generated by scripts/pin_maps.tcl (make handoff-maps) from the final netlists of lzc_top and lzc_engine.

=============  =============  ===================================  ==================  ===================  ===================================
engine         bist_fail bit  collar                               macro               token bit            status register
=============  =============  ===================================  ==================  ===================  ===================================
``u_engine0``  0              ``u_hash_banks/g_bank[0].u_collar``  fakeregfile_128x64  ``m_tok0_data[0]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  1              ``u_hash_banks/g_bank[1].u_collar``  fakeregfile_128x64  ``m_tok0_data[1]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  2              ``u_hash_banks/g_bank[2].u_collar``  fakeregfile_128x64  ``m_tok0_data[2]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  3              ``u_hash_banks/g_bank[3].u_collar``  fakeregfile_128x64  ``m_tok0_data[3]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  4              ``u_history/g_bank[0].u_low``        fakeram_256x128     ``m_tok0_data[4]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  5              ``u_history/g_bank[0].u_high``       fakeram_256x128     ``m_tok0_data[5]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  6              ``u_history/g_bank[1].u_low``        fakeram_256x128     ``m_tok0_data[6]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  7              ``u_history/g_bank[1].u_high``       fakeram_256x128     ``m_tok0_data[7]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  8              ``u_history/g_bank[2].u_low``        fakeram_256x128     ``m_tok0_data[8]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  9              ``u_history/g_bank[2].u_high``       fakeram_256x128     ``m_tok0_data[9]``   ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  10             ``u_history/g_bank[3].u_low``        fakeram_256x128     ``m_tok0_data[10]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  11             ``u_history/g_bank[3].u_high``       fakeram_256x128     ``m_tok0_data[11]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  12             ``u_history/g_bank[0].u_parity``     fakeram7_256x32     ``m_tok0_data[12]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  13             ``u_history/g_bank[1].u_parity``     fakeram7_256x32     ``m_tok0_data[13]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  14             ``u_history/g_bank[2].u_parity``     fakeram7_256x32     ``m_tok0_data[14]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine0``  15             ``u_history/g_bank[3].u_parity``     fakeram7_256x32     ``m_tok0_data[15]``  ``u_bist_broadcast.fail_q1[0]_reg``
``u_engine1``  0              ``u_hash_banks/g_bank[0].u_collar``  fakeregfile_128x64  ``m_tok1_data[0]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  1              ``u_hash_banks/g_bank[1].u_collar``  fakeregfile_128x64  ``m_tok1_data[1]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  2              ``u_hash_banks/g_bank[2].u_collar``  fakeregfile_128x64  ``m_tok1_data[2]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  3              ``u_hash_banks/g_bank[3].u_collar``  fakeregfile_128x64  ``m_tok1_data[3]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  4              ``u_history/g_bank[0].u_low``        fakeram_256x128     ``m_tok1_data[4]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  5              ``u_history/g_bank[0].u_high``       fakeram_256x128     ``m_tok1_data[5]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  6              ``u_history/g_bank[1].u_low``        fakeram_256x128     ``m_tok1_data[6]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  7              ``u_history/g_bank[1].u_high``       fakeram_256x128     ``m_tok1_data[7]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  8              ``u_history/g_bank[2].u_low``        fakeram_256x128     ``m_tok1_data[8]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  9              ``u_history/g_bank[2].u_high``       fakeram_256x128     ``m_tok1_data[9]``   ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  10             ``u_history/g_bank[3].u_low``        fakeram_256x128     ``m_tok1_data[10]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  11             ``u_history/g_bank[3].u_high``       fakeram_256x128     ``m_tok1_data[11]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  12             ``u_history/g_bank[0].u_parity``     fakeram7_256x32     ``m_tok1_data[12]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  13             ``u_history/g_bank[1].u_parity``     fakeram7_256x32     ``m_tok1_data[13]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  14             ``u_history/g_bank[2].u_parity``     fakeram7_256x32     ``m_tok1_data[14]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine1``  15             ``u_history/g_bank[3].u_parity``     fakeram7_256x32     ``m_tok1_data[15]``  ``u_bist_broadcast.fail_q1[1]_reg``
``u_engine2``  0              ``u_hash_banks/g_bank[0].u_collar``  fakeregfile_128x64  ``m_tok2_data[0]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  1              ``u_hash_banks/g_bank[1].u_collar``  fakeregfile_128x64  ``m_tok2_data[1]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  2              ``u_hash_banks/g_bank[2].u_collar``  fakeregfile_128x64  ``m_tok2_data[2]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  3              ``u_hash_banks/g_bank[3].u_collar``  fakeregfile_128x64  ``m_tok2_data[3]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  4              ``u_history/g_bank[0].u_low``        fakeram_256x128     ``m_tok2_data[4]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  5              ``u_history/g_bank[0].u_high``       fakeram_256x128     ``m_tok2_data[5]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  6              ``u_history/g_bank[1].u_low``        fakeram_256x128     ``m_tok2_data[6]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  7              ``u_history/g_bank[1].u_high``       fakeram_256x128     ``m_tok2_data[7]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  8              ``u_history/g_bank[2].u_low``        fakeram_256x128     ``m_tok2_data[8]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  9              ``u_history/g_bank[2].u_high``       fakeram_256x128     ``m_tok2_data[9]``   ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  10             ``u_history/g_bank[3].u_low``        fakeram_256x128     ``m_tok2_data[10]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  11             ``u_history/g_bank[3].u_high``       fakeram_256x128     ``m_tok2_data[11]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  12             ``u_history/g_bank[0].u_parity``     fakeram7_256x32     ``m_tok2_data[12]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  13             ``u_history/g_bank[1].u_parity``     fakeram7_256x32     ``m_tok2_data[13]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  14             ``u_history/g_bank[2].u_parity``     fakeram7_256x32     ``m_tok2_data[14]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine2``  15             ``u_history/g_bank[3].u_parity``     fakeram7_256x32     ``m_tok2_data[15]``  ``u_bist_broadcast.fail_q1[2]_reg``
``u_engine3``  0              ``u_hash_banks/g_bank[0].u_collar``  fakeregfile_128x64  ``m_tok3_data[0]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  1              ``u_hash_banks/g_bank[1].u_collar``  fakeregfile_128x64  ``m_tok3_data[1]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  2              ``u_hash_banks/g_bank[2].u_collar``  fakeregfile_128x64  ``m_tok3_data[2]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  3              ``u_hash_banks/g_bank[3].u_collar``  fakeregfile_128x64  ``m_tok3_data[3]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  4              ``u_history/g_bank[0].u_low``        fakeram_256x128     ``m_tok3_data[4]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  5              ``u_history/g_bank[0].u_high``       fakeram_256x128     ``m_tok3_data[5]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  6              ``u_history/g_bank[1].u_low``        fakeram_256x128     ``m_tok3_data[6]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  7              ``u_history/g_bank[1].u_high``       fakeram_256x128     ``m_tok3_data[7]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  8              ``u_history/g_bank[2].u_low``        fakeram_256x128     ``m_tok3_data[8]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  9              ``u_history/g_bank[2].u_high``       fakeram_256x128     ``m_tok3_data[9]``   ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  10             ``u_history/g_bank[3].u_low``        fakeram_256x128     ``m_tok3_data[10]``  ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  11             ``u_history/g_bank[3].u_high``       fakeram_256x128     ``m_tok3_data[11]``  ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  12             ``u_history/g_bank[0].u_parity``     fakeram7_256x32     ``m_tok3_data[12]``  ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  13             ``u_history/g_bank[1].u_parity``     fakeram7_256x32     ``m_tok3_data[13]``  ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  14             ``u_history/g_bank[2].u_parity``     fakeram7_256x32     ``m_tok3_data[14]``  ``u_bist_broadcast.fail_q1[3]_reg``
``u_engine3``  15             ``u_history/g_bank[3].u_parity``     fakeram7_256x32     ``m_tok3_data[15]``  ``u_bist_broadcast.fail_q1[3]_reg``
=============  =============  ===================================  ==================  ===================  ===================================

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and gathers them in ``build/handoff`` with a
``manifest.sha256``. ``make signoff`` builds them too. The views in the table were built from the
databases of runs R08 (engine) and R09 (top).

=======================  =============================================  ==============================
view                     files                                          made by
=======================  =============================================  ==============================
GDS                      ``lzc_top.gds`` (engines merged in),           ``top-final``, ``engine-final``
                         ``lzc_engine.gds``
abstract                 ``lzc_top.lef``, ``lzc_engine.lef``            ``top-final``, ``engine-views``
Liberty timing model     ``lzc_top_{SS,TT,FF}.lib``,                    ``top-final``, ``engine-views``
                         ``lzc_engine_{SS,TT,FF}.lib``
netlist                  ``lzc_top.v``, ``lzc_engine.v``                ``top-final``, ``engine-final``
flat netlist             ``lzc_top_flat.v``                             ``handoff``
parasitics               ``lzc_top.spef``, ``lzc_engine.spef``          ``top-final``, ``engine-final``
constraints              ``sdc/lzc_top_{func,bist,shift}.sdc``,         ``handoff-sdc``
                         ``sdc/lzc_engine_{func,bist,shift}.sdc``
scan and BIST maps       ``scan_chains.{csv,rst}``,                     ``handoff-maps``
                         ``bist_macros.{csv,rst}``
flat timing reports      ``flat/``, ``flat_timing.rst``                 ``flat-timing``, ``handoff``
=======================  =============================================  ==============================

- Each Liberty view is written in an OpenROAD session of its own with one corner loaded, from the final
  database and its SPEF, so no view takes another corner's delays. The SRAM views of the kit are
  typical only, so every corner's engine view rests on them and is an estimate.
- The kit has one set of extraction rules, so one SPEF of each level serves every corner. A flat run
  reads the top's SPEF and then the engine's once for each copy (``read_spef -path u_engineN``).
- The flat netlist holds the top with the four engines flattened into it (353,600 cells), with names
  that keep the hierarchy (``u_engine0/u_fifo/...``).
- The engine's Liberty views have no input drivers, and the top's take its inputs' ``BUFx4`` into their
  arcs (see the README).

Constraints
~~~~~~~~~~~

The project's SDC sources a helper of the sign-off command that finds the register nearest the mean
clock arrival at run time. The hand-off SDC of each level and mode is therefore written back from the
timing database after the project's SDC has been read in that mode on the final database with its SPEF
and both corners loaded. It holds plain SDC: the clock, propagated, its uncertainty, case analysis,
derates, drivers, loads, exceptions, and every port delay with that register as its reference pin.

A plain OpenSTA session with none of the project's Tcl then reads the level's netlist, the kit's Liberty
(and the engine's views, at the top), the SPEF and the hand-off SDC, and must give the worst slack of the
project's constraints within 3 ps (``make handoff-sdc``). The same check refuses the engine's functional
SDC with its clock removed (``make test-handoff-sdc``). Measured on the final databases:

============  =====  ===============  ==============  ==============  =====================
level         mode   setup at SS      hold at SS      hold at FF      largest difference
============  =====  ===============  ==============  ==============  =====================
lzc_engine    func   -706.05 ps       -90.34 ps       -79.00 ps       0.00 ps
lzc_engine    bist   -706.05 ps       -90.34 ps       -78.88 ps       0.00 ps
lzc_engine    shift  +5,437.19 ps     -0.52 ps        -26.27 ps       0.00 ps
lzc_top       func   -5.21 ps         -78.36 ps       -106.39 ps      0.00 ps
lzc_top       bist   -5.21 ps         -78.36 ps       -106.39 ps      0.00 ps
lzc_top       shift  +5,066.63 ps     -84.73 ps       -110.86 ps      0.00 ps
============  =====  ===============  ==============  ==============  =====================

The slacks are those of both sessions, which agree to the hundredth of a ps. The top's figures are the
top's own timing, with each engine timed by its Liberty view, so they leave out the paths inside the
engines. The sign-off run R09 reads -5.4 ps of setup at SS for the top. It extracts the parasitics
afresh and reads the SDC in a session of the slow corner alone, where another reference register can
come out nearest the mean.
