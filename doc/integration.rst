Integration notes
=================

``lzc_top`` is a hard block of 816.5 x 272.2 um (3:1) in ASAP7. It takes a 256-bit AXI4-Stream at
its west edge and returns four 80-bit token streams at its east edge, all on one clock at 1.0 GHz. The
controller carries two of these blocks. Inside are four hardened engines (``lzc_engine``, 383.2 x 121.5
um each) around a spine, 64 SRAM macros with BIST collars, and 38 scan chains. Port behaviour is defined
in the interface specification, and the floorplan and budgets in the plan.

The outline, pin, abstract, drop and power figures below are those of the sign-off runs of record of
run R24, for the engine (flow of commit c6abf3c) and for the top (commit 1e63e0d to its global route,
7aee305 to its final database), on the floorplans of runs R11 (engine) and R12 (top). Neither level is
signed off (see the README). The hand-off maps, the flat timing and the checks on the final netlists
(BIST run, scan shift, four-state reset, floorplan and chains, SLVT share, hand-off SDC) were made from
the same final databases (run record R24).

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
in both directions, and the pads must land on the M9 straps. The bump columns of each half of the die
stand about its engines' middle line, which gives 120 VDD and 133 VSS pads (run record R12).

Inside the block the M9 and M8 mesh runs down to M7 straps over the engines. Those join the engines' M6
straps, which are the engines' supply pins, and the engines carry the supply down through M5 straps and
M1 and M2 rails. The static drop limit of 3% per rail is shared, 2.0% from the bumps to the engines' M6
straps and 1.0% inside each engine. Sign-off reads these drops and powers, with the SRAMs' power taken
from their Liberty views, so all are estimates:

==============  ==============  ======  ======  ======  =========
level           run, commit     VDD     VSS     limit   power
==============  ==============  ======  ======  ======  =========
``lzc_top``     R24, 7aee305    1.49%   1.33%   2.0%    540.0 mW
``lzc_engine``  R24, c6abf3c    0.48%   0.45%   1.0%    131.4 mW
==============  ==============  ======  ======  ======  =========

The top's figure counts each engine at the 131.4 mW of its own run.

Clock and reset
---------------

``clk`` enters on the west edge. It runs at 1.0 GHz in normal operation and BIST and at 100 MHz in scan
shift, and there is no other clock.

The top's tree has a trunk of ``BUFx12`` buffers along the middle of the spine band, one every 80 um
from the clock pin and one at each column of engine ``clk`` pins. Each engine is tapped by a buffer of its
own 3 um inside the band beside its ``clk`` pin, near the middle of its spine edge. The spine's registers
hang on a tree of their own from the same pin. Both are balanced at SS to the engines' insertion delay
as their Liberty views give it: the top takes the midpoint of the views' minimum and maximum clock tree
path as the latency of an engine's registers and adds delay buffers ahead of a tap or a group until all
reach the latest.

Since the port budgets count from the mean register arrival, the chip's clock tree must clock the
neighbours' registers on these ports in step with that mean, not with the pin. The hand-off SDC names
the register that stands for the mean. The engine's insertion delays are in its Liberty views
(``make engine-views``), and flat timing (``make flat-timing``) writes every register's clock arrival and
the means of each level to ``build/flat/MODE_CORNER_clock.rpt`` and ``MODE_CORNER.txt``. On R24's final
databases at SS, the top's 5,003 registers arrive at a mean of 826.1 ps (742.5 to 910.3 ps), the engines'
registers at 840.6 to 878.4 ps by copy, and all registers at 854.8 ps.

``rst_n`` is active low and synchronous to ``clk``. The block has no synchronizer, so the chip must
deliver it already synchronous. It is registered at the pin, and each engine gets a copy from the reset
pipeline. If it is first sampled high at edge m, after at least 4 edges that sampled it low,
``s_axis_tready`` is high after edge m+160, and no beat is taken before then. After reset
``test_bist_done`` and ``test_bist_fail`` are 0 and every token output is invalid. The four-state reset
check (``make dft-reset-x-netlist``) simulates the top's final netlist with the engine's linked in and
fails if any control output is unknown after reset. On R24's netlists it fails: once the first blocks
flow, from 180 cycles after reset, token valids and data are unknown. The first unknown traced is
four-state pessimism in the engine's netlist (an unreset position register read on two paths that cancel
for every 0 or 1), not an unknown of the gates; the RTL run passes. The README lists it as a miss.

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
final database of run R24, and the top of run R24 was built on it and on the same database's Liberty
views. In its own R0 view all 204 signal pins are on the north edge, on M5, each 0.024 um wide and
centred on an M5 track. ``clk`` is near the middle of the edge, beside the 16 ``bist_fail`` pins. The
supply pins are the engine's M6 straps: 0.288 um wide on a 5.376 um pitch, VSS centred at y = 120.08 um
and every 5.376 um below, VDD 0.384 um above each VSS strap, all running from x = 0.54 to 382.644 um.

These rules hold for every copy placed in a top:

- The orientation is R0 (DEF ``N``) in the south row and MX (DEF ``FS``) in the north row, so the pin edge
  faces the spine. Other orientations put the pins on an edge away from the spine or move the straps off
  the top's tracks.
- The x origin is a multiple of 0.432 um, the common multiple of the site width (0.054 um) and the M5
  pitch (0.048 um). Every pin then lies on a top M5 track, and the engine width (887 x 0.432 um) keeps
  the other edge on the grid too.
- The y origin is a multiple of the 0.27 um row. For MX, the origin y plus the engine height must also be
  0.032 um more than a multiple of 0.064 um, so that the mirrored M6 straps land on the top's M6 tracks
  (0.016 + 0.064n um) like those of the R0 copies. The top places the south row at y = 0 and the north
  row at y = 150.66 um.
- The abstract obstructs M1 to M6 across the engine, so the top routes over an engine on M7 and above
  only. The top's rows and rails stop 1 um short of each engine, and the channel between the two engines
  of a row (9.936 um) holds the top's own cells and routing.
- The top's M7 straps (0.544 um wide, 10.24 um pitch, with a column of 12 over each engine's middle)
  cross every engine and join its M6 straps through V6 arrays. That is the only supply connection. The
  engine's drop is judged from those M6 straps.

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
- ``rst_n`` comes from the reset pipeline's engine register. The engine's ``test_si`` and ``test_so`` pins
  are wired straight to the top's scan ports, with no register between.

Flat timing (``make flat-timing``) reads both final netlists with their parasitics in one OpenSTA session
for each mode and corner (``func``, ``bist`` and ``shift``, at SS and FF) and reports the five worst paths
through the inputs and through the outputs of each copy. The summaries and paths are written to
``build/flat``, and ``make flat-excerpt`` condenses them for the run records (runs/flat_timing.rst). On
R24's databases the paths into the engines' inputs miss in two places: setup by 66.3 ps at SS from the
east word stage (``g_engine[2].g_east.u_word_stage1.main_data[13]_reg``) into engine 2's row writer,
through the engine's combinational row-done logic from its word pins, and hold by 3.7 ps at FF from the
dealer's lane registers into engine 1's word register. The paths out of the engines meet (35.0 ps of setup
at SS, 13.4 ps of hold at FF at worst). The worst slacks overall are the engines' own (-154.9 ps of setup
at SS, -30.1 ps of hold at FF).

Scan
----

Scan is shifted at 100 MHz with ``test_se`` high, which also enables every clock gate. ``test_se`` must
be 0 in normal operation and during BIST. Every flop is a scan flop with only a QN output, so a chain with
an odd number of flops inverts from its scan input to its scan output.

The top has six chains of its own, on ``test_si[5:0]`` and ``test_so[5:0]``, and each engine has eight.
Chain j of engine e runs from the top's ``test_si[6+8e+j]`` through the engine to ``test_so[6+8e+j]``.
The chains of a level are cut to lengths that differ by at most one flop, so none exceeds 1.1 times its
level's mean.

The scan map (``make handoff-maps``, ``scripts/pin_maps.tcl``) is traced through the final netlists of both
levels, from each ``test_si`` port through buffers, inverters and scan inputs to its ``test_so`` port. It
gives each chain's length, whether it inverts, and its first and last flop, and it refuses a chain that
splits, ends at another port or misses a scan flop. It is written to ``build/handoff/scan_chains.csv`` and
``scan_chains.rst``. The scan shift through every chain (``make dft-scan-shift``, on the engine's final
database and on the top's with the engine's linked in) and the floorplan and chain check of both final
databases run under ``make final-checks``.

On R24's final netlists (scan map by ``make handoff-maps``; each chain shifted its length in loads of 1s
and 0s and came out whole at both levels):

============  ====================================  ==============  ======  =======
chains        ports                                 level           length  inverts
============  ====================================  ==============  ======  =======
0             ``test_si[0]``, ``test_so[0]``        ``lzc_top``     833     yes
1 to 5        ``test_si[5:1]``, ``test_so[5:1]``    ``lzc_top``     834     no
6 + 8e        engine e's chain 0                    ``lzc_engine``  1,024   no
7 + 8e to     engine e's chains 1 to 7              ``lzc_engine``  1,025   yes
13 + 8e
============  ====================================  ==============  ======  =======

The first and last flop of every chain are in ``scan_chains.rst`` (R24's copy in runs/scan_chains.rst); in each engine, chains 0 to 6 end on a
register of ``u_ctrl`` and chain 7 on ``u_history/g_bank[0].u_low/op_write_q_reg``. The chains' ends
pass through the top only as wires and buffers, so a chain inverts exactly when its length is odd.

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
   or reset, and are low after the edge that follows the start beat's take. Each engine sends CTRL BIST
   and clears its hash banks. ``s_axis_tready`` rises again in the cycle after ``test_bist_done`` rises,
   and beats taken then wait in the spine until the engines have cleared their hash banks.

The token sinks must keep taking tokens during the run, because the engines must drain before March C-
starts. ``test_bist_done`` rises within 20,000 cycles of the cycle in which the start beat is taken. The
top bench's BIST run checks this on the RTL (``make bist-rtl``) and on the top's final netlist with the
engine's inside (``make bist-netlist``). On R24's final netlists March C- ran over all 64 macros in
2,644 cycles, as on the RTL.

A failing read sets the sticky fail flop in its macro's collar. That flop drives one bit of the engine's
``bist_fail`` through buffers alone. The top ORs each engine's 16 bits into a status register of that
engine (``u_bist_broadcast.fail_q1``), registers the four again, and loads ``test_bist_fail`` from their
OR in the cycle in which ``test_bist_done`` rises. ``test_bist_fail`` therefore says only that some
macro failed. The CTRL BIST token of engine N gives the macro, with fail bit b in ``m_tokN_data[b]`` and
the macros numbered as in the interface specification (section Memory BIST). ``make test-bist`` plants a
fault in word 255 of every parity macro and checks that the bench then sees ``test_bist_fail`` high.

The BIST map (``make handoff-maps``) is traced through the final netlists from each macro's collar fail
flop to its ``bist_fail`` bit, and from every bit to the top's status register. It refuses a fail flop
that reaches no bit or more than one, and a bit that two collars share. It is written to
``build/handoff/bist_macros.csv`` and ``bist_macros.rst`` (R24's copy in runs/bist_macros.rst). On
R24's netlists it finds each engine's bits 0 to 3 at its hash bank collars (``fakeregfile_128x64``),
bits 4 to 11 at its history banks' low and high halves (``fakeram_256x128``, bank 0 low first), bits 12
to 15 at the parity macros (``fakeram7_256x32``), and every bit of engine e at
``u_bist_broadcast.fail_q1[e]_reg``.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and gathers them in ``build/handoff`` with a
``manifest.sha256``. ``make signoff`` builds them too. The hand-off of run R24 was gathered from that
run's final databases (26 views).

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
- The flat netlist holds the top with the four engines flattened into it, with names
  that keep the hierarchy (``u_engine0/u_fifo/...``).
- The engine's Liberty views have no input drivers, and the top's take its inputs' ``BUFx4`` into their
  arcs (see the README).

Constraints
~~~~~~~~~~~

The project's SDC calls a procedure of the sign-off command (``at_mean_arrival``) that finds the register
nearest the mean clock arrival at run time. The hand-off SDC of each level and mode is therefore written
back from the timing database after the project's SDC has been read in that mode on the final database
with its SPEF and both corners loaded. It holds plain SDC: the clock, propagated, its uncertainty, case
analysis, derates, drivers, loads, exceptions, and every port delay with that register as its reference
pin.

A plain OpenSTA session with none of the project's Tcl then reads the level's netlist, the kit's Liberty
(and the engine's views, at the top), the SPEF and the hand-off SDC, and must give the worst slack of the
project's constraints within 3 ps, for setup and hold at SS and hold at FF (``make handoff-sdc``). Each
SDC goes to ``build/handoff/sdc/LEVEL_MODE.sdc`` with the slacks it gave in ``LEVEL_MODE.slack``, and each
check to ``LEVEL_MODE_CORNER.check``. The same check must refuse the engine's functional SDC with its clock
removed (``make test-handoff-sdc``). On R24's databases all 18 checks agree to 0.00 ps (worst setup at
SS: -154.9 ps for the engine in ``func``, -17.7 ps for the top in ``func`` and ``bist``), and the SDC
without its clock is refused.
