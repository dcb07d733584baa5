Plan
====

The LZ match stage is the match and copy path of an inline LZ77 compressor on the write path of an
all-flash array controller. The controller carries two of these blocks, each in a strip between the
PCIe controller and the flash back end. A 256-bit AXI4-Stream of data blocks enters at the west edge.
The spine deals each block to one of four engines, each engine turns its block into literal and copy
tokens against a 32 KB window, and four 80-bit token streams leave at the east edge. Every copy carries
mod-3 residues of its length and offset, and a checker stops a token whose residues, history parity or
source window are wrong before it is committed. Memory BIST (March C-) and scan are built in. The kit
is ASAP7 and the clock is 1.0 GHz.

What is seen at the ports and registers is defined in the interface specification, which is the
authority where this plan and it differ. This plan covers how the block is built, placed, clocked and
powered, and derives its sizes and budgets.

Names
-----

==========================  ===============================================================
item                        name
==========================  ===============================================================
top level                   ``lzc_top``
hardened partition          ``lzc_engine``, instances ``u_engine0`` to ``u_engine3``
clock                       ``clk`` (port and SDC clock)
reset                       ``rst_n``, active low, synchronous to ``clk``
timing modes                ``func``, ``bist``, ``shift``
compare depth               ``COMPARE_BYTES``, 12 planned, 8 to 16 accepted
supply nets                 ``VDD``, ``VSS``
==========================  ===============================================================

Data flow
---------

Each engine takes one 8-byte word per cycle, so the four engines together take one 32-byte beat per
cycle (32 GB/s). That rate needs a source that interleaves the engines' packets beat by beat with
``s_axis_tdest`` rotating, which the interface specification assumes in section Data packets. One engine
fed alone runs at a quarter of it.

The spine registers the input in a two-entry skid buffer, decodes configuration beats, and deals data
beats into a two-beat buffer per engine. A serializer per engine hands its engine one word per cycle.
Configuration beats for an engine travel down that engine's word path as one configuration word, so
they take effect between the blocks around them. Tokens come back through the spine to output
registers at the east edge.

Engine pipeline
---------------

Positions are free-running 16-bit byte counts. A block starts at the next multiple of 32 after the end
of the previous block, so every block starts at a row boundary and its rows never share a history row
with the block before it.

The pipeline advances by words, not by cycles. All stages shift when E0 takes a new word. Stages that
hold words of a block whose last word has been accepted shift every cycle and leave a bubble behind
them. Otherwise the stages hold. The words of a block therefore always sit in consecutive stages, and
the token stream does not depend on gaps in the input. When word k is in E5, words k+1 to k+5 of its
block have been accepted or the block has ended. A configuration word or an ABORT word takes one slot.
The pipeline never waits for the token sink.

=====  ================  ================================================================================
stage  name              work
=====  ================  ================================================================================
E0     port              port register for the accepted word, position P, bytes into the filling row
E1     hash              key and 9-bit hash of the four bytes at P+i (i = 0 to 7), using word k+1 from E0
E2     hash request      per hash bank the lowest i takes part, bucket read issued to the register file
E3     hash read         bucket registered at the macro output
E4     candidates        in-flight inserts forwarded, P+i inserted as way 0, window filter, continuation
                         offset selected, bank needs and addresses prepared
E5     history request   bank grant, access issued as the word moves to E6
E6     history read      macro access, rows and parity (4 x 288 bits) registered at the macro outputs
E7     align             aligner b takes the rows of banks b and b+1 (mod 4) and extracts ``COMPARE_BYTES``
                         bytes and their parity bits at the candidate's source
E8     compare           leading equal bytes against the input (words k+1 and k+2 from E7 and E6), parity
                         flags, byte-0 proofs, best START candidate
E9     decide            extend or end the running match, start a match, or make LIT, with the running
                         length and its residue in the same cycle
E10    check             END checked, token formed, a failing END replaced by CTRL ERROR
E11    output            token FIFO of 16 entries, whose head register drives ``tok_data``
=====  ================  ================================================================================

E9 is the loop of the engine. The coverage, running length and length residue are updated there in one
cycle, and nothing else shares that cycle. The bank grant over 17 candidates (four buckets of four ways and the
continuation) and the row writes, plus the address through the collar mux into the macro setup, is the
tightest path at SS. If it does not fit, the grant moves into a
stage of its own, and the latency budget below has room for two added stages.

Hash lookup
~~~~~~~~~~~

The hash, the bank and bucket split, and the rule that only the lowest byte per hash bank takes part are
those of the interface specification, section Hash lookup and insert. A lookup must see every insert of
every earlier word and none of its own word's, so E4 forwards the inserts that have not yet reached the
macro, including one written in the same cycle as the read.

Candidates and the continuation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E4 keeps a candidate only when its source starts inside the block, every row holding its
``COMPARE_BYTES`` source bytes was written in a slot before the word's own, and its first source row
is within the overwrite limit. The engine counts the rows written for the current block, since rows are
written in order. Rows written in the slot just before count too, and there can be up to two of them, so
E4 prepares the candidates for all three windows (the word's own row not yet written, its own row
written, its own and the next row written) and selects one as the word enters E5.

Word k also gets a continuation candidate at byte 0. Its offset is that of the running match after word
k-6 has been decided, or else that of word k-5's best START candidate, or else word k has none. Both
come from registers when word k is in E4, because word k-5 is deciding in E9 at that time. Only words of
the same block count.

Row writes and the bank grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input words fill a 32-byte staging row. A row is complete when its last word L is accepted into E0, and
the word in E5 is then word ``max(L-5, F)``, where F is the block's first word. The row's first try is
made in that slot, straight from the staging row and E0. Row 0 is written in the slot of word F from the
words in E2 to E5, and row 1 of a five-word block from E1 beside it. No read can be valid in that slot,
so both are always written there. A row that is not written in the slot where it completes moves into
one of two pending-row registers at the end of that slot, and it is tried from there in every later slot
up to the slot of word L. Parity is computed as a row enters a register, one even bit per byte.

When an ABORT word ends a block whose last row is not full, that row is taken from the staging row as the
ABORT word enters E0. The word in E5 is then word ``max(L-4, F)``.

=====================  =========  ==========================================================================
register               bits       content
=====================  =========  ==========================================================================
staging row            256        bytes of the row being filled (as before)
pending row 0, 1       2 x 288    a complete row that waits, with its parity
pending row state      2 x 28     valid, row number (bank and address), relative position of word L
tried banks            2 x 4 + 1  banks of the two rows tried in the next slot, and whether the lower one is
                                  in its last try, registered from the next state of E5
rows written           12         count for the block (as before), now advancing by 0, 1 or 2 per slot
=====================  =========  ==========================================================================

Each history bank serves one request per slot. The grant order is:

1. a row write in the slot of its row's last word
2. the continuation
3. the other row writes, if the continuation is valid
4. the valid hash candidates, by i and then by way
5. the other row writes, if the continuation is not valid, and only on banks that no valid hash
   candidate needs

A request that finds one of its banks taken is refused. Only the two lowest unwritten rows are tried in a
slot, and the higher one only with the lower one. A refused continuation or hash candidate is dropped. If
no granted candidate proves the word at the running offset, the running match ends at the coverage
already proven.

The write grants depend only on registers: the tried banks, the continuation's valid bit and banks, and
the banks of the valid hash candidates, which are the patterns of the E5 representatives. The hash grant
then runs once, with the last-try write, the continuation and the step 3 writes taken, instead of once per
outcome of the first try. The candidate filter works the write grants of the slot ahead out again from the
same registers to select the next word's window, so neither the write grant nor the window select waits
for the hash grant. Step 5 is why the rule for writes without a valid continuation looks at the hash
candidates' needs rather than their grants.

We checked the rule against these cases:

- Repeated 96-byte records. With the match at offset 96 and ``C = 9``, the continuation of word w of
  the block reads bytes ``8w - 96`` to ``8w - 88``. It needs the bank of row R in the slots of words 4R-5
  to 4R-1, so row R is refused in its first two tries (words 4R-2 and 4R-1) and written in the slot of
  word 4R, its third. No continuation is refused. The first words of the match (words 13 to 16 after a
  START at word 12) have no continuation yet and are proven by byte-0 hash candidates at offset 96. Row 4
  (words 16 to 19) is tried from word 14 and gives way to them under step 5.
- One running match at a fixed offset, ``C = 9``. The continuation needs a given bank in five
  consecutive slots out of every 16, and a row has six slots, so a row that waits only for the
  continuation is never forced onto its bank. The longest such wait is at offsets of 113 to 120 mod
  128, where row R is refused in words 4R-2 to 4R+2 and written in its last try at word 4R+3, when the
  continuation has moved on to the next row. The engine bench's rows run uses 32,632, which is 120 mod
  128. At depths of 10 to 16 the continuation can hold a bank for six slots, and at some offsets the
  last try then refuses it once every four rows.
- The worst case (second review, S-2). If a valid continuation needs the bank of every tried row in
  every slot, each row is written in its last try, five slots after its first, and the continuation is
  refused in that slot only. Rows complete every four slots, so a row waits while the next one is
  refused in its first try (the slots of words L-1 and L), which is why there are two pending registers.
- Block ends and short blocks. Every slot from ``max(L-5, F)`` to L belongs to a word of the block, so
  no row is lost. A short last row can start its tries one slot after the row before it, and then the
  last three rows overlap in the slot of word L of the lowest. Only two of them are tried there, the
  lowest is granted, and the third moves into the register that the lowest frees. Blocks of up to six
  words write rows 0 and 1 in the slot of word F.
- The write frontier. Rows are written in order, so the count is the frontier. Before word k's slot it
  covers every row below the word's own (each of those had its last try earlier) and at most the row
  after the word's own (the earliest try is still at L-5). The filter's three windows and the overwrite
  limit (section Largest offset) are therefore unchanged.
- BIST, ABORT and reset. All tries of a row fall in slots of its own block, and an ABORT word makes the
  block's words leave one per cycle, so both pending registers are empty long before the 32-cycle drain
  ends and the collar selects move. The hash clear after a run touches no history state. Reset empties
  the pending registers.

The pipeline never waits for a row write, and the grant stays in E5, so the latency budget is unchanged.

Compare, decision and check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

E8 reports two things per word: the byte-0 proofs and the best START candidate. A byte-0 proof is a
granted candidate at byte 0, the continuation or a hash candidate, whose offset equals the running
offset. A word is covered only by the coverage carried from earlier compares or by such a proof. A
candidate at another offset never extends the match, even if all its bytes compare equal.

E10 checks every END before it enters the FIFO. The checks are parity over every byte the match used,
both residues recomputed against the carried ones, and the window (offset 1 to 32,735 and a source start
inside the block). A failing END becomes CTRL ERROR, and the rest of that block makes no token, so the
controller stores the block uncompressed. Three configuration opcodes flip a stored parity bit, shift
a residue, or replace a source position, so each check can be made to fail in a test.

Token FIFO
~~~~~~~~~~

``word_ready`` is high only while the FIFO's free entries exceed the words accepted and not yet turned
into tokens by at least two. One spare entry covers the second token of a word that ends a covered run,
and one covers the word accepted in the same cycle. With the sink ready we expect at most 11 words in E0
to E10 (13 with the two added stages) and at most one waiting token. The 15 free entries then exceed the
words in flight by at least two, so 16 entries keep ``word_ready`` high.

Memories
--------

Each engine has 16 macros, 64 in all.

=======================  =======================  =====  ================  =========================================
memory                   macro                    count  size (um)         content
=======================  =======================  =====  ================  =========================================
hash bank 0 to 3         ``fakeregfile_128x64``   4      8.36 x 33.6       128 buckets of four 16-bit positions
history data low, high   ``fakeram_256x128``      8      16.72 x 84.0      row bytes 0 to 15 and 16 to 31
history parity           ``fakeram7_256x32``      4      8.36 x 42.0       even parity bit of each row byte
=======================  =======================  =====  ================  =========================================

The hash register file has one read and one write port, so a lookup and an insert go in the same
cycle. History row r is in bank r mod 4 at address (r/4) mod 256, and the ring of 1,024 rows covers the
32 KB window. Read data is registered at the macro output in both modes, and that register is both the
functional read register and the collar's compare point.

The kit's SRAM simulation models OR a write into the old word, and the register file's model has the
wrong ports. We write our own models from the Liberty pins, and reading an unwritten word gives X in
four-state simulation.

Spine
-----

The top holds the spine in three regions.

- West column: input skid buffer, configuration decoder, dealer with a two-beat buffer and serializer
  per engine, reset pipeline, BIST controller.
- Spine band: two skid stages on the words of the east engines and on the tokens of the west engines,
  each stage spanning under 200 um. Ready and valid are registered at every stage. The BIST broadcast is
  pipelined to the same depth for all four engines, so every engine sees an operation in the same cycle.
- East column: token output registers.

The latency from the west pins to an engine need not be equal between engines. Only the BIST broadcast
must be.

Memory BIST
-----------

The controller runs March C- on all 64 macros at once, one operation per cycle over addresses 0 to 255.
It broadcasts each operation (read or write, address, data polarity, compare enable) over the pipelined
bus. Each collar registers the operation next to its macro, drives the macro through its input mux, and
compares after the read register. A 128-deep macro ignores addresses 128 and up. The collar's input mux
is the only test logic on a functional memory path.

A BIST_START beat is handled as the interface specification describes in section Memory BIST:

1. ``s_axis_tready`` goes low.
2. Each engine with an open packet gets an ABORT word, which ends the block after the words received.
3. Once every engine has taken every word sent to it, the engines get 32 cycles to drain.
4. The collar selects move to the BIST side with every macro idle two cycles before and after.
5. The 2,560 operations run, and the selects move back under the same idle rule.
6. ``test_bist_done`` and ``test_bist_fail`` are set, and every engine sends CTRL BIST with its 16 fail
   bits and clears its hash banks. ``s_axis_tready`` rises in the cycle after ``test_bist_done`` rises,
   and beats taken then wait in the spine until the engines have cleared their hash banks.

The ABORT word is needed because the engine holds the last words of an open block until the next word
of that block arrives. Without it, the drain in step 3 would wait for beats that stand behind the start
beat. An RTL assertion checks the idle rule at every select change, because the select-to-macro paths
are untimed.

Scan
----

Every flop is an ASAP7 scan flop (SDFH). These have no asynchronous reset, so every reset in the design
is synchronous, and they have only a QN output, so a chain can invert between cells. Scan is inserted
after synthesis by the project's own script and stitched by location after global placement.

=====================  ======  ==========================================  ====================================
level                  chains  ports                                       length rule
=====================  ======  ==========================================  ====================================
``lzc_engine``         8       ``test_si[7:0]``, ``test_so[7:0]``          none over 1.1 times the level's mean
``lzc_top`` (own)      6       ``test_si[5:0]``, ``test_so[5:0]``          none over 1.1 times the level's mean
=====================  ======  ==========================================  ====================================

Engine e's chain j is on top ports ``test_si[6+8e+j]`` and ``test_so[6+8e+j]``. ``test_se`` also
enables every clock gate. The scan ports stand in the RTL with ``test_so`` tied low, so the RTL and the
LEF of each level agree.

Clocks and reset
----------------

There is one clock, ``clk``, at 1.0 GHz in ``func`` and ``bist`` and 100 MHz in ``shift``. Nothing is
asynchronous. ``func`` and ``bist`` differ by case analysis on the registers that drive the collar
selects. The select-to-macro paths are untimed in both modes because the selects change only with every
macro idle for two cycles before and after. ``shift`` holds ``test_se`` at 1.

The top's tree is a trunk along the spine from the west clock pin, with a tap at the middle of each
engine's spine edge and clusters for the spine's own flops. The clusters are balanced against the
engines' insertion delay as their timing views give it. Each engine builds its own tree. Flat timing
across both levels with extracted parasitics is the judge.

``rst_n`` is registered at the pin and pipelined to every engine, and the spine's own logic is reset by
the registered copy. The band stages and the east output stages take a second pin register, which holds
their reset until the engines' own port registers have taken theirs, so that a short reset can't let an
engine that is still running pass old tokens on. If ``rst_n`` is first sampled high at edge m, after at least 4 edges that sampled
it low, ``s_axis_tready`` is high after edge m+160. The 160 cycles cover the reset pipeline and the
128-cycle clear of the hash banks.

Floorplan
---------

Engine
~~~~~~

The engine is a strip of 383.2 x 121.5 um (run R11), drawn here in R0 with its pin edge north, facing
the spine. It routes M1 to M6. The 16 macros stand in one row along the south edge, 84 um tall, and
only M6 crosses a macro column. The rest of the engine is one logic region: a centre column between
the two macro groups, the full height of the core, and a band 36.4 um tall over the macro row.

- Each parity macro (42 um) is stacked on its hash bank (33.6 um), so the pair fits the 84 um height
  of a data macro. The row holds 167.2 um of macro width (8 x 16.72 + 4 x 8.36) and six channels.
- All macro pins are on the macro's west edge on M4. Mirrored pairs (MY, then R0) face a shared channel
  9.72 um wide, and the other edges stand back to back.
- The macros form two groups pushed against the west and east ends of the core, so no pocket is left
  between a macro and the core edge. Banks 0 and 1 are in the west group and banks 2 and 3 in the east
  group. The four hash stacks stand at the inner end of each group, beside the centre column.
- Each channel is a fence. It holds only the cells of the collars that its two pin edges face: the
  collar's input mux, BIST registers and compare, and the read register. Cells that the flow adds,
  buffers and tie cells among them, join a channel's fence only when all of their loads are in it and
  they stand in the channel or at its mouth, or their driver is in it too, so hold buffers, clock
  leaves and the ties of the hash banks' write masks stay in the channel and nothing else enters it.
  A clock buffer between a channel's clock gate and its registers that the tree builder leaves at the
  mouth comes back to the centre of its loads (run record R13). The keep-out of 1 um beside each macro leaves 7.72 um of each channel's
  width for cells.
- The hash unit, candidate filter, grant, row writer, aligners, compare tree, decision, checker and
  FIFO are placed freely in the logic region. Data flows from the word pins at the west end of the
  pin edge to the token pins east of its middle.
- Pins are on the north edge only, on M5. Input, BIST control and scan pins are at the west end.
  ``clk`` and the 16 BIST fail bits are in the middle of the edge, since the fail registers stand in
  channels at both ends of the row. The token pins begin where the east third of the edge does, over
  the east group's hash stacks, so the token FIFO stays in the centre column and out of the band over
  the east data channels (run record R13).
- Each scan chain opens with the flop nearest its scan input pin and closes with the flop nearest its
  scan output pin, so the top's func mode, which times ``test_so``, sees a short path (run record R12).

=======  ======================================  ===========  =============  ================================
group    column, west to east                    width (um)   orientation    faces
=======  ======================================  ===========  =============  ================================
west     bank 0 high data                        16.72        MY             channel A
west     bank 0 low data                         16.72        R0             channel A
west     bank 1 high data                        16.72        MY             channel B
west     bank 1 low data                         16.72        R0             channel B
west     hash 0 with parity 0                    8.36         MY             channel C
west     hash 1 with parity 1                    8.36         R0             channel C
centre   logic region                            153.6        \-             \-
east     hash 2 with parity 2                    8.36         MY             channel D
east     hash 3 with parity 3                    8.36         R0             channel D
east     bank 2 high data                        16.72        MY             channel E
east     bank 2 low data                         16.72        R0             channel E
east     bank 3 high data                        16.72        MY             channel F
east     bank 3 low data                         16.72        R0             channel F
=======  ======================================  ===========  =============  ================================

Each group is 4 x 16.72 + 2 x 8.36 + 3 x 9.72 = 112.8 um wide, which leaves 379.1 - 2 x 112.8 = 153.6
um of the core's width for the centre column.

The first drawing (runs R05 to R08) put the hash stacks in the middle of each half, left pockets 38 um
wide at both ends of the row and let the placer use the channels freely. R08 found repair buffers, clock
leaves and the scan-enable tree in the channels, and hash bank 0's forward-hit register in bank 1's
channel. A cell there reaches the rest of the logic only by climbing the macro column or crossing it on
M6, and the worst path crossed the row four times.

Crossings at the inner edge of a group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between a group's channels and the logic region crosses the group's inner edge, either in
the band (M2, M4 and M6) or over the macro columns (M6 alone). The demand there, for the west group:

==============================================================  =======
wires                                                           count
==============================================================  =======
history reads of banks 0 and 1, rows and parity (2 x 288)       576
row write data, both write sources (2 x 288)                    576
bank addresses, enables and write selects (2 x 11)              22
hash banks 0 and 1, read and write data, addresses (2 x 144)    288
scan chains, at most two crossings each                         16
BIST broadcast (14) and the group's fail bits (8)               22
clock                                                           1
total                                                           1,501
==============================================================  =======

The supply, from the track pitches of the ASAP7 technology LEF and the engine's straps:

- The band, 36.4 um: M2 at seven tracks per 0.27 um row (943), M4 at 0.048 um (758) and M6 at 0.064 um
  less the 12.5% that the strap pairs take (497), 2,198 tracks.
- Over the columns, 84 um: M6 alone, 1,312 tracks less the straps, 1,148.
- In all 3,346 tracks, or about 2,870 if the cells are given half of M2.

The crossing wires therefore use about 52% of the tracks that cross the edge (53% with the M2 track
that each row's rail takes), and the other group is the same. Inside a channel the 9.72 um give about
270 M3 and 202 M5 tracks north to the band against about 530 outside signals, so the read data leaves
east on M6 at the height of its registers and the write data comes in over the columns on M5. Early
global routes judge the channels' congestion. Run D's overflowed where the east channels' wires climb
into the band under the token FIFO (run record R11).

The count above takes only the wires that cross the edge. At the edge the band also carries the
logic's own wires and the wires that turn there from M6 down to the cells, and the global route of run
P1g (run record R18, scripts/guide_demand.tcl) fills the columns of both inner edges with route guides
to 80% to 95% of M4's tracks and 69% to 89% of M2's across the band's height, against 43% to 62% of
M4's in the middle of the logic. The detailed router leaves its last markers in those columns. The
band's height sets the edge's supply, so a taller, narrower engine of the same area would widen it;
that changes the top's floorplan and has not been tried.

Aligners 1 and 3 each take one bank from each group, so one of their inputs travels from channel A or
F to the centre column, about 170 um plus the climb out of the channel. That is about 120 ps at SS,
well inside the cycle from the read register to E7.

The address path is the one that the new drawing lengthens. The grant serves all four banks, so the
address of a bank in channel A or F runs about 170 um from the centre column, into a collar mux and the
macro's 55 ps setup. That costs about 105 to 140 ps of buffered wire at SS. If global routing shows
it does not fit, each group gets its own copy of the grant's outputs at its inner edge, or the grant
takes the stage of its own that the latency budget allows for.

Engine clock tree
~~~~~~~~~~~~~~~~~

The clock pin is in the middle of the pin edge, over the centre column. The tree's upper levels run
through the logic region and the band, and each channel's registers get leaf buffers of their own
inside the channel's fence. No leaf reaches across a macro column. A leaf that meets the 60 ps clock
slew limit spans about 35 to 50 um, so each channel needs two or three leaves along its 84 um, and the
tree builder's sink clusters, at most 50 um across, give that. The SRAM clock pins hang on the leaf nearest to each macro's
pins. Insertion is planned at 300 ps at SS, because the 5% derate applies to every picosecond of the
part of the tree that two registers do not share.

The tree builder balances the registers behind each of the engine's 63 clock gates apart from the free
registers, and it left 298 ps of skew in run R08. The sign-off counts 1,413 registers on port paths,
among them every collar's BIST registers, so they lie in almost every group and must all be clocked
within 50 ps of the registers' mean. After the tree, every group is therefore brought to the latest
group's mean arrival by delay buffers in front of its heads. Each round inserts, for every group still
early, as many buffers as the last round's delay per buffer says are missing, until each group is
within 6 ps of the target.

The MX copies must put their pins and straps on the same top tracks as the R0 copies. The snapped
height is therefore an even number of placement rows (121.5 um is 450 rows), the pins lie on the top's
M5 track grid, and the MX copies' y origins are chosen so that their M6 straps stand on the top's M6
tracks.

Top
~~~

The top is 816.5 x 272.2 um (3:1). Its long edges face the neighbours and carry no pins.

=================  ===========  ===========  ===========================
instance           place        orientation  origin before snapping (um)
=================  ===========  ===========  ===========================
``u_engine0``      south-west   R0           (25, 0)
``u_engine1``      north-west   MX           (25, 151)
``u_engine2``      south-east   R0           (418, 0)
``u_engine3``      north-east   MX           (418, 151)
=================  ===========  ===========  ===========================

- A west column at least 20 um wide holds the input and test pins and the dealer.
- An east column at least 10 um wide holds the token pins and output registers.
- The spine band is 30 um tall through the middle. It is the top's placement region and not a channel.
- The channel between the two engines on each side is 10 um.
- The engines block M1 to M6. The top routes signals up to M7 and keeps M8 and M9 for the supply mesh.

Partition origins are snapped to 0.432 um in x, the common multiple of the site width (0.054 um) and
the M5 pitch (0.048 um). For example, west origins at x = 25.056 um, east origins at x = 418.176 um and
an engine width of 383.184 um give a channel of 9.936 um. The y origins are snapped so that the rows and
the M6 straps line up in both orientations.

Power grid
----------

- The engine's grid runs on M1 and M2 rails with M5 and M6 straps. The M5 straps cross the macros and
  connect their M4 supply pins. The M6 straps (0.288 um, a VDD and a VSS strap every 5.376 um) are the
  engine's supply pins, and its drop is judged from them.
- The top is fed from package bumps of 16 um on a 40 um grid for each rail, VDD and VSS 20 um apart in
  both directions. A pad joins every M9 strap of its net beneath it.
- The top adds M7 straps over the engines, joined to the engines' M6 straps, and straps on M8 and M9
  over the whole die.

The top's share of the drop is 2% (section IR drop), 14 mV at 0.7 V. Sign-off counts each engine at its
own run's power, 131.4 mW in R24 (SRAM Liberty power and the specification's estimates), and the top's
own logic at about 14 mW (540.0 mW in all, R24), so each rail carries 0.77 A and each engine 188 mA. Over the 816 x 272 um die
there are 120 VDD and 133 VSS pads, about 6 mA a pad. An engine's path from the bumps to its M6 straps
must therefore stay under 14 mV / 188 mA = 0.074 ohm.

The IR check draws each engine's current at the middle of every M6 pin strap of its abstract, so all
188 mA leave the top's grid along the engine's middle line. In R09 the nearest M7 straps stood 2.6 um
and 7.6 um from that line. The M6 strap between them is 1.32 ohm/um, and the worst of them carried
15 mA over 2.6 um, which is 51 mV of the 93 mV that R09 measured. The M8 straps that led to those M7
straps carried up to 32 mA. The grid is therefore sized around the engines' middles, and every layer
above M6 is 0.40 ohm/square in sign-off, so width counts more than layer.

==========  ==============================================================================
layer       straps
==========  ==============================================================================
M7          0.544 um (the widest in the kit's width table). A VDD and a VSS strap 0.096 um
            apart every 10.24 um over the die. Over each engine a column of 12 such straps at a
            1.28 um pair pitch is centred on its middle, so a strap of each rail lies 0.32 um
            from it, and the sparse straps there keep the column's phase.
V6          28 cuts (4 x 7 at 0.078 um) where an M7 strap crosses an engine M6 strap of its net,
            0.29 ohm at 8.2 ohm a cut.
M8          0.496 um, a VDD and a VSS strap every 1.072 um (spacing 0.04 um) over the die. Below
            0.5 um the spacing rule is 0.04 um, so each rail covers 46% of the layer, against 33%
            for the 2 um maximum width with its 1 um spacing. M8 carries the current sideways to
            the engines' middles.
V7          42 cuts (6 x 7 at 0.078 um) at each crossing of M7 and M8 straps of one net.
M9          2.0 um (the layer's maximum), a VDD and a VSS strap every 6 um (spacing 1 um). A pad
            covers two or three straps of its net.
V8          72 cuts (4 x 18 at 0.114 um) at each crossing of M8 and M9 straps of one net.
==========  ==============================================================================

The bump columns of each half of the die are placed about its engines' middle line: a VDD column
10 um west of it and a VSS column 10 um east, and every 40 um on from there. Where the halves meet,
a pad nearer than 28.3 um to another is left out.

We sized the grid with OpenROAD's own drop analysis at sign-off's sheet and via resistances, on the
power grid database with the engines at 131.6 mW each (estimates, without the top's own cells):

======================================================================  ==========  ==========
grid                                                                    VDD         VSS
======================================================================  ==========  ==========
R09 straps (M7 0.544 every 10.24 um, M8 and M9 1.6 um on the bumps)     11.9%       \-
M7 every 2.56 um, M8 and M9 2 um every 6 um                             2.1%        \-
the same, bump columns about the engines' middles                       2.1%        2.3%
M8 0.496 um every 1.072 um                                              1.8%        \-
M8 as above, M7 column at each engine's middle (chosen)                 1.0%        1.1%
the chosen grid with bump columns on the plain 40 um grid               1.5%        \-
M8 and M9 2 um every 6 um with the M7 column                            1.2%        1.4%
======================================================================  ==========  ==========

Taking each upper layer's resistance out in turn showed M8 as the largest share of the drop, then
M7, M9 and the vias. Sign-off's ir check on the routed top (run record R10) reads 1.09% on VDD and
1.23% on VSS.

Estimated macro power is 4 mW per 256x128, 3 mW per 128x64 and 1.5 mW per 256x32. That is 50 mW per
engine (8 x 4 + 4 x 3 + 4 x 1.5) and 200 mW for the block. Sign-off takes the SRAMs' Liberty power
where their views give it, which brings an engine to the 131.6 mW above.

Budgets
-------

The cell counts and areas here come from synthesis (run record R01), and the outlines are derived from
them. The other figures are planned, estimated or limits, and the run records replace them as the flow
measures them.

Engine outline
~~~~~~~~~~~~~~

Utilization is (standard cells + macros) / core, measured by the project's floorplan check, and the
target is 52%.

- Macros: 8 x (16.72 x 84) + 4 x (8.36 x 42) + 4 x (8.36 x 33.6) = 11,236 + 1,404 + 1,124 = 13,764 um2.
- Standard cells: 9,317 um2 in the scan netlist at ``COMPARE_BYTES`` = 9 (run R23's floorplan),
  grown by 12% for the buffers, repair and clock tree that placement adds, so 10,435 um2. The plan
  first estimated 4,500 um2 from 27,000 cells.
- Core: (13,764 + 10,435) / 0.52 = 46,537 um2.
- Height: the top must be 3:1 (next section), which sets the engine's height at 121.5 um, an even
  number of 0.27 um rows. The 84 um macro row leaves a 37 um strip along the pin edge for the hash unit,
  input registers, token FIFO and pin escapes.
- Width: 46,537 / (121.5 - 2 x 0.54) + 2 x 0.54 = 387.5 um, which would give a die over the 46,600 um2
  goal of the sign-off limits. The width is therefore held to 383.184 um on the 0.432 um grid, a die of
  46,557 um2, and the core runs at 52.6%.

The floorplan script derives the width this way from the scan netlist's cell area at every run.

Top outline, columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Height: 121.5 + 29.16 (spine band, set by the rows and the mirrored straps' tracks) + 121.5 =
  272.16 um.
- Width: 3 x 272.16 = 816.48 um, snapped down to the 0.432 um grid, so the die stays within
  3 x 272.16^2 = 222,218 um2 and the die-area goal of 222,300 um2.
- The engines and the channel take 2 x 383.184 + 9.936 = 776.30 um with the engine of run R11. The
  columns share the remaining 40.2 um: 25.056 um west and 15.120 um east.
- The floorplan script derives these from the engine's LEF at every run, so an engine a few um wider
  or narrower moves the columns and keeps 3:1. The floorplan check holds the ratio within 0.5%.

The engine height follows from the aspect ratio. With the engine's core area fixed at about 47,100
um2, a width w and height h give a top of (2w + 40.6) x (2h + 30.2), and 3:1 needs w = 3h + 25. That is
h = 121.7 um, which we snap to 121.5 um. At the first outline's 103.7 um height the top was 957 x 238 um,
4.0:1, and the floorplan check refused it.

The channel is the gap between the two engines on one side of the spine, at the 10 um limit before
snapping and 9.936 um after it.

Spine band
~~~~~~~~~~

Every lengthwise wire in the band runs east-west. The engines block M1 to M6 and M7 runs north-south,
M2 is left to the spine's cells and M8 and M9 carry the supply mesh, so the lengthwise wires can use
only M4 and M6. The track pitches from the ASAP7 technology LEF are 0.048 um on M4 and 0.064 um on M6.

- Tracks per um of band height: 1 / 0.048 + 1 / 0.064 = 20.83 + 15.63 = 36.46.
- Wires crossing the middle: the east engines' words (2 x 72 = 144), the west engines' tokens
  (2 x 82 = 164), the BIST broadcast and the east engines' fail bits (15 + 32 = 47), the east engines'
  scan ports (33) and resets and clock (3), so about 390. We plan for 420, which leaves room for the
  top's own scan chains and spare wires.
- We keep lengthwise wires under 40% of the tracks, to leave the rest for the spine's cells, pin escapes
  and straps. The height must then be at least 420 / (0.40 x 36.46) = 28.8 um, so 30 um.
- At 30 um the band has 625 (M4) + 468 (M6) = 1,093 tracks, and 420 wires use 38% of them. At 20 um it
  would have 416 + 312 = 728 tracks, and the same wires would use 58% before any cell is placed.

The west pins also use only M4 and M6, and they are placed on the west edge within the band's span.
There are 375 signal pins (``clk``, ``rst_n``, 294 stream ports, ``test_se``, 76 scan ports and 2 BIST
result ports). On the band's 1,093 tracks that is a pin on about every third track (34%). The 328 token
pins on the east edge (4 x 82) take 30%.

Clock latency and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets at SS are 350 ps for the top's trunk to the farthest engine tap and 300 ps for an engine's
tree, so about 650 ps from the clock pin to an engine register. The spine's clusters are balanced to
the same figure. These are targets, to be replaced by the clock tree's measured figures.

Port budgets count from the mean clock arrival at the registers, not from the clock pin. Counted from
the pin, an east output register clocked at about 650 ps would have 1,000 - 400 - 650 = -50 ps to reach
its pin. Counted from the mean arrival, the insertion delay cancels and only the skew between a port
register and the mean is left. Port registers therefore stand next to their pins and are clocked close
to the mean, which the sign-off clock check judges.

==========================  =========================================  ====================================
level                       port                                       budget, from the mean arrival
==========================  =========================================  ====================================
``lzc_top``                 every input                                500 ps input delay
``lzc_top``                 every output                               400 ps output delay
``lzc_top``                 scan ports in ``shift``                    40% of the 10 ns period (4 ns)
``lzc_engine`` (planned)    inputs other than ``tok_ready``            500 ps input delay
``lzc_engine`` (planned)    ``tok_ready``                              400 ps input delay
``lzc_engine`` (planned)    every output                               500 ps output delay
==========================  =========================================  ====================================

The engine's budgets split each cycle between a register of the top next to the engine pin and the
engine's port register. ``tok_ready`` gets a smaller input delay because it drives the FIFO pop without
a port register.

IR drop
~~~~~~~

The static drop limit is 3% per rail. The drops of the two levels add along the supply path, so the
limit is shared between them. The engine holds 1.0%, judged from its M6 straps, and the top 2.0%, from
the bump sources to the engines' M6 straps and the spine's cells. The macro powers are estimates, so the drop
figures rest on estimates too.

Latency
~~~~~~~

The limit is 15 cycles from the last word a token depends on, taken at the engine's word port, to that
token at its token port. That word is k+2 or the block's last word, whichever comes first, as defined
in the interface specification, section Latency. We count with the sink ready and the FIFO head
register loaded directly when the FIFO is empty.

==================================================================  ================
case                                                                cycles (planned)
==================================================================  ================
word k+2 taken in cycle c, word k in E2 in c+1 and in E11 in c+10   10
last word L taken in cycle c, in E0 in c+1 and in E11 in c+12       12
a token one cycle behind a word that made END and its own token     13
the same with the two added stages                                  15
==================================================================  ================

A word that makes END and its own token puts its second token one cycle late, and the tokens behind it
wait that cycle too, so the worst case is 13 cycles. The two added stages would reach the limit and no
further. The engine
bench's latency run measures the real figure.

BIST run
~~~~~~~~

The limit is 20,000 cycles from the cycle in which the BIST_START beat is taken to ``test_bist_done``.

============================================================  ==================
step                                                          cycles (planned)
============================================================  ==================
buffered words and ABORT words reach the engines              about 15
drain                                                         32
select change, idle before and after                          4
March C- (10 operations x 256 addresses)                      2,560
broadcast, collar, read register, compare, select change      about 15
total                                                         about 2,630
============================================================  ==================

We quote about 2,700 to allow for pipeline depth not yet fixed, which is under 14% of the limit. The
drain needs the token sinks to keep taking tokens, since an engine with a full FIFO takes no word. The bist
run measures the figure.

Cycle
~~~~~

A register-to-register path has 1,000 - 30 = 970 ps after setup uncertainty. Its cells and nets are
timed 5% slow, so their underated delay must stay within 970 / 1.05 = 924 ps. The SRAM Liberty models
are typical-only (0.7 V, 25 C), so their arcs carry 10% at every corner. The 218 ps clock-to-output is
timed as 240 ps and the 50 ps setup as 55 ps. The read side fits easily because the data is registered
at the macro pin. The address side, grant plus collar mux into a 55 ps setup, is the one to watch.
Figures that rest on these SRAM models are estimates. Hold is checked at SS and at FF with 8 ps of
uncertainty.

Largest offset
~~~~~~~~~~~~~~

A row is overwritten by the row 1,024 after it. A row is written no earlier than the slot of its last
word less five, so the rows written before word k's slot end at most at word k+4, in row ``row(P) + 1``
at the latest. So row ``row(P) - 1023`` may already be overwritten,
and the first source row must be at least ``row(P) - 1022`` (the interface specification, section
Candidates and the window). The source start is then at least ``32 x (row(P) - 1022) =
P - (P mod 32) - 32,704``, and the offset of a candidate at byte i is at most

``D = P + i - S <= 32,704 + (P mod 32) + i``

Words start at multiples of 8, so P mod 32 is at most 24, and i is at most 7. The largest offset is
32,704 + 24 + 7 = 32,735, and the checker rejects any offset above it. The smallest of these limits,
at P mod 32 = 0 and i = 0, is 32,704.

Cells and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan first estimated 27,000 cells per engine and 14,000 in the top's own logic, 122,000 in all.
Synthesis counts about 79,000 per engine (section Compare depth) and about 13,700 in the top's own logic
after scan, so the block holds about 330,000 cells. SLVT cells are at most 32% of the cells at each
level.

Summary
~~~~~~~

=======================  ==============================================  ===========
budget                   figure                                          state
=======================  ==============================================  ===========
engine outline           383.2 x 121.5 um, at most 46,600 um2            derived
top outline              816.5 x 272.2 um, 3:1                           derived
spine band               30 um, 38% of M4 and M6 tracks                  planned
channel                  10 um at most                                   limit
clock latency            350 ps trunk, 300 ps engine tree at SS          target
cycle                    970 ps, 5% derate, SRAM arcs 10%                limit
engine latency           13 cycles worst case, limit 15                  planned
BIST                     about 2,700 cycles, limit 20,000                planned
largest offset           32,735                                          specified
cells                    79,000 per engine, 13,700 top, 330,000 total    synthesized
SLVT                     at most 32% at each level                       limit
IR drop                  1.0% engine + 2.0% top                          limit
macro power              50 mW per engine                                estimated
=======================  ==============================================  ===========

Compare depth
-------------

``COMPARE_BYTES`` is 9. Any value from 8 to 16 is accepted by the RTL, and the depth changes the
aligners, the compare tree and the parity paths, while the throughput stays one word per cycle at every
depth. We synthesized the engine at three depths with the project's synthesis script (ASAP7, SS
libraries, LVT and RVT, flops mapped to DFFHQN) and counted the cells of ``lzc_engine``:

===================  ========  ==================  =================
``COMPARE_BYTES``    cells     buffers and ties    cell area (um2)
===================  ========  ==================  =================
8                    79,168    14,256              8,696
9                    78,541    13,852              8,640
12                   84,197    14,632              9,222
===================  ========  ==================  =================

The cell area excludes the 13,764 um2 of macros. Every depth is near three times the planned 27,000
cells. The register count (about 8,000 flops, each with an inverter on its QN output) and the candidate
filter (26,000 cells at depth 12) account for most of the difference. We therefore correct the planned
size to about 79,000 cells per engine rather than change the design to meet the estimate.

The nearest count to the plan is at depth 8, but a depth of 8 cannot start a match at byte 0 of a word.
A START at byte i needs at least 9 - i equal bytes (the interface specification, section Decision), and
an 8-byte compare proves at most 8. A zero block then gives no copy at all, and the residue injection
finds no match to corrupt. Depth 9 is the smallest that keeps starts at byte 0, and it also gave the
smallest count, so it is the chosen value. The reference model and both testbenches run at this depth.
