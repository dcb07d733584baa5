Integration notes
=================

``lzc_top`` is a hard block of about 825 x 273 um (3:1) in ASAP7. It takes a 256-bit
AXI4-Stream at its west edge and returns four 80-bit token streams at its east edge, all on one clock
at 1.0 GHz. The controller carries two of these blocks. Inside are four hardened engines
(``lzc_engine``) around a spine, 64 SRAM macros with BIST collars, and scan chains at both levels.
Port behaviour is defined in the interface specification, and the floorplan and budgets in the plan.
The figures below are planned until the flow measures them.

Outline and pins
----------------

The north and south edges face the neighbours and carry no pins. The block uses every layer up to M9
(signals to M7, the supply mesh on M8 and M9), so no chip routing passes over it.

=======  =================================================================  ===========
edge     pins                                                               layers
=======  =================================================================  ===========
west     ``clk``, ``rst_n``, ``s_axis_*``, ``test_se``, ``test_si[37:0]``,  M4, M6
         ``test_so[37:0]``, ``test_bist_done``, ``test_bist_fail``
east     ``m_tok0_*`` to ``m_tok3_*``                                       M4, M6
north    none
south    none
=======  =================================================================  ===========

The 375 west pins are placed in the middle of the west edge, within the span of the spine band, and the
328 east pins likewise on the east edge.

Every port is timed from the mean clock arrival at the block's registers. Each input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R``, and each output to drive 10 fF.

=========================================  ==================================================
ports                                      budget
=========================================  ==================================================
every input in ``func`` and ``bist``       500 ps input delay
every output in ``func`` and ``bist``      400 ps output delay
scan ports in ``shift``                    40% of the 10 ns period (4 ns), input and output
=========================================  ==================================================

Supply
------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M9 straps, and the chip feeds
them from package bumps. Each rail is on a 40 um grid of 16 um pads, with VDD and VSS offset by 20 um
in both directions, and the pads must land on the M9 straps. That is about 100 pads per rail over the
block.

Inside the block the M9 and M8 mesh runs down to M7 straps over the engines. Those join the engines' M6
straps, which are the engines' supply pins, and the engines carry the supply down through M5 straps and
M1 and M2 rails. The MX engines' straps land on the same tracks as the R0 engines'. The static drop
limit of 3% per rail is shared, 2.0% from the bumps to the engines' M6 straps and 1.0% inside each
engine. The estimated power is about 0.39 W, of which 200 mW is in the macros.

Clock and reset
---------------

``clk`` enters on the west edge. It runs at 1.0 GHz in normal operation and BIST and at 100 MHz in scan
shift, and there is no other clock.

==================================  =========================  ============
path                                insertion delay at SS      state
==================================  =========================  ============
``clk`` pin to farthest engine tap  350 ps                     target
engine tap to engine registers      300 ps                     target
``clk`` pin to any register         about 650 ps               target
==================================  =========================  ============

These targets are to be replaced by the measured figures of the clock tree and the Liberty view. Since
the port budgets count from the mean register arrival, the chip's clock tree must clock the neighbours'
registers on these ports in step with that mean, not with the ``clk`` pin.

``rst_n`` is active low and synchronous to ``clk``. The block has no synchronizer, so the chip must
deliver it already synchronous. Held low for at least 4 cycles, it gives ``s_axis_tready`` high 160
cycles after the first cycle in which it is sampled high.

Scan
----

Scan is shifted at 100 MHz with ``test_se`` high, which also enables every clock gate. ``test_se`` must
be 0 in normal operation and during BIST.

=========  ================================  ================================  =================
chains     ``test_si`` and ``test_so`` bits  owner                             length
=========  ================================  ================================  =================
0 to 5     0 to 5                            ``lzc_top``                       from scan report
6 to 13    6 to 13                           ``u_engine0``, chains 0 to 7      from scan report
14 to 21   14 to 21                          ``u_engine1``, chains 0 to 7      from scan report
22 to 29   22 to 29                          ``u_engine2``, chains 0 to 7      from scan report
30 to 37   30 to 37                          ``u_engine3``, chains 0 to 7      from scan report
=========  ================================  ================================  =================

Engine e's chain j is chain 6 + 8e + j. No chain is longer than 1.1 times the mean of its level. The
chain lengths and orders are not known yet and come from the scan report of the final netlist. The scan
flops have only a QN output, so the report also gives whether each chain inverts from input to output.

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
4. ``test_bist_done`` rises and ``test_bist_fail`` is valid. Both hold until the next BIST_START or
   reset. Each engine sends CTRL BIST, and then ``s_axis_tready`` rises again.

``test_bist_done`` rises within 20,000 cycles of the cycle in which the start beat is taken (about
2,700 planned). The token sinks must keep taking tokens during the run, because the engines must drain
before March C- starts.

The fail bits of engine N arrive in the payload of its CTRL BIST token on ``m_tokN_data``.

========  =======================================================
bit       macro
========  =======================================================
0 to 3    hash bank 0 to 3 (128x64)
4 to 11   history bank b data low (bit 4+2b) and high (bit 5+2b)
12 to 15  history bank 0 to 3 parity (256x32)
========  =======================================================

Source and sink
---------------

The source must:

- interleave the four engines' packets beat by beat with ``s_axis_tdest`` rotating 0, 1, 2, 3 to reach
  32 GB/s, since one engine fed alone takes one beat every four cycles
- start a new packet for every engine after reset, because ``rst_n`` resets its packet state too
- send no configuration beat for an engine inside that engine's open packet, where the beat is dropped
- hold each beat and its valid until it is taken

A token sink may drop ready at any time for any length. The input stalls and no token is lost, and a
token's data and valid hold while it waits.

Hand-off views
--------------

The Makefile builds the hand-off views from a clean checkout. None of them is built at this point.

====================================  ====================  ===================  =============
view                                  levels                corners or modes     state
====================================  ====================  ===================  =============
GDS                                   top, engine           none                 not built yet
LEF abstract                          top, engine           none                 not built yet
Liberty timing model                  top, engine           SS, TT, FF           not built yet
netlist                               top, engine           none                 not built yet
SPEF                                  top, engine           each corner          not built yet
SDC                                   top, engine           func, bist, shift    not built yet
scan pin map (chain lengths, order)   top, engine           none                 not built yet
flat timing reports                   top with engines      SS, FF               not built yet
====================================  ====================  ===================  =============

The engine's port budgets stand in the plan, section Clock latency and port budgets, and the BIST pin
map is the one above.
