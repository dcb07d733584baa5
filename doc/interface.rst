Interface and behaviour
=======================

The LZ match stage takes blocks of data on one 256-bit AXI4-Stream input and returns each block as a
stream of literal and copy tokens on one of four 80-bit token outputs. Four engines (``u_engine0`` to
``u_engine3``, module ``lzc_engine``) do the matching, and the top (``lzc_top``) deals the input to them,
returns their tokens, and runs memory BIST. Every register is clocked by ``clk`` on its rising edge. The
only reset is ``rst_n``, active low and synchronous.

This note is written to verify from. What is not stated here is free for the implementation, and a test
must not depend on it.

Top-level ports
---------------

All inputs are sampled, and all outputs change, on the rising edge of ``clk``.

=========================  ====  =====  ===================================================================
port                       dir   width  meaning
=========================  ====  =====  ===================================================================
``clk``                    in    1      clock, 1.0 GHz in normal operation and BIST, 100 MHz in scan shift
``rst_n``                  in    1      synchronous reset, active low
``s_axis_tdata``           in    256    beat data, byte j in bits [8j+7:8j]
``s_axis_tkeep``           in    32     byte enables, contiguous from byte 0
``s_axis_tlast``           in    1      last beat of a packet
``s_axis_tdest``           in    2      engine that the packet is for
``s_axis_tuser``           in    1      the beat is a configuration beat
``s_axis_tvalid``          in    1      beat valid
``s_axis_tready``          out   1      beat accepted when high with ``s_axis_tvalid``
``m_tokN_data``            out   80     token of engine N (N = 0 to 3)
``m_tokN_valid``           out   1      token valid
``m_tokN_ready``           in    1      token taken when high with ``m_tokN_valid``
``test_se``                in    1      scan enable; 0 in normal operation
``test_si``                in    38     scan inputs
``test_so``                out   38     scan outputs; 0 in the RTL, driven by the chains after scan insertion
``test_bist_done``         out   1      the last BIST run has finished
``test_bist_fail``         out   1      the last BIST run found a failing macro
=========================  ====  =====  ===================================================================

A transfer on either interface happens in a cycle in which valid and ready are both high. A source keeps
a beat and its valid until it is taken, and so must a token sink's view of the token: ``m_tokN_data`` and
``m_tokN_valid`` do not change while valid is high and ready is low. ``s_axis_tready`` and every
``m_tokN_valid`` are register outputs.

Input stream
------------

Data packets
~~~~~~~~~~~~

A data packet is one compression block of 1 to 65,536 bytes, sent as beats of 32 bytes with ``tuser`` low.
``tkeep`` is all ones on every beat but the last, where it holds 1 to 32 ones from bit 0. ``tdest`` is the
same on every beat of a packet. Each engine compresses its blocks in the order in which they arrive, and
every block is compressed on its own: no copy reaches into an earlier block.

The block is built for a source that interleaves the four engines' packets beat by beat, with ``tdest``
rotating 0, 1, 2, 3. Each engine then receives one beat every four cycles, which is what one engine
consumes, and the block takes a beat in every cycle (32 bytes per ns at 1.0 GHz). One engine fed alone
takes one beat every four cycles.

After ``rst_n`` has been low the source must start a new packet for every engine: ``rst_n`` resets the
source's packet state too. A beat that the top receives for an engine whose packet was cut by the reset is
taken as the first beat of a new block.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``tuser`` high is a configuration beat. It is a packet of its own (``tlast`` high), and its
``tkeep`` is ignored. The opcode is ``tdata[7:0]``.

======  =============  ===================================================================================
opcode  name           effect
======  =============  ===================================================================================
0x01    INJ_PARITY     engine ``tdest``: the next history row that the engine writes stores the parity bit
                       of its byte 0 inverted
0x02    INJ_RESIDUE    engine ``tdest``: the next match that the engine starts carries its offset residue
                       increased by one (mod 3)
0x03    INJ_POSITION   engine ``tdest``: the next match that the engine starts has its source position
                       replaced by its own position after the compare, so its offset and the offset
                       residue that it carries both become 0
0x04    STATUS         engine ``tdest``: the engine sends a STATUS token
0x80    BIST_START     the top runs memory BIST on all 64 macros
other   (none)         the beat is taken and has no effect
======  =============  ===================================================================================

A configuration beat for an engine is passed to that engine as one configuration word behind the words
of the blocks received before it. It takes effect exactly between the block before it and the block after
it: an injection armed by it can only hit a later block, and a STATUS token follows every token of the
blocks before it. Each injection is armed once and hits once. Arming an injection that is already armed
has no further effect. When INJ_RESIDUE and INJ_POSITION hit the same match, the position is replaced
first, so its START carries offset 0 with residue 1 and its ERROR has payload 6 (residue and window).

A configuration beat for an engine that has an open packet (a data beat without ``tlast`` was the last one
received for it) is dropped. BIST_START is obeyed whatever its ``tdest``, also inside that engine's open
packet. The drop rule applies to the other opcodes.

Token format
------------

Every token has its kind in bits [79:78] and the flag ``last`` in bit 77. ``last`` is set on the final
token of a block, and on every CTRL token. Byte j of a byte field is in bits [8j+7:8j] of the field, and
unused bytes and bits are 0.

======  =====  ===========================================================================================
kind    code   fields
======  =====  ===========================================================================================
LIT     0      [76:73] count (1 to 8), [63:0] literal bytes
START   1      [76:74] prefix count (0 to 7), [73:59] offset - 1, [58:57] offset mod 3, [55:0] prefix
               literal bytes
END     2      [76:74] trailing count (0 to 7), [73:58] match length, [57:56] length mod 3, [55:0]
               trailing literal bytes
CTRL    3      [76:73] code, [63:0] payload
======  =====  ===========================================================================================

A block decodes as follows. LIT appends its bytes. START appends its prefix bytes and opens a copy at the
offset. END closes the copy: it appends ``length`` bytes, each a copy of the byte ``offset`` positions
before it (so a copy may overlap its own output), then appends its trailing bytes. A START is always
followed by its END, with no other token of that block between them.

CTRL codes:

====  ==========  ==============================================================================
code  name        payload
====  ==========  ==============================================================================
1     ERROR       [2:0] failed checks: bit 0 parity, bit 1 residue, bit 2 window
2     ABORT       0
3     STATUS      [15:0] blocks completed since reset, [31:16] blocks ended by ERROR since reset
4     BIST        [15:0] the engine's sticky fail bits (see the macro numbering below)
====  ==========  ==============================================================================

ERROR replaces the END of a failing copy and ends the block: no further token of that block is sent, so a
controller that sees ERROR stores the block uncompressed. If a BIST start then cuts the packet, CTRL ABORT
still follows the ERROR, and STATUS counts the block once. ABORT ends a block that was cut by a BIST start.
Both count as the block's last token. The counters in STATUS wrap at 65,536. A block counts as completed
when its last token (of any kind) is pushed into the engine's token FIFO.

Matching
--------

Positions and words
~~~~~~~~~~~~~~~~~~~

An engine receives its blocks as 8-byte words. Word k of a block holds bytes 8k to 8k+7, and the last word
of a block holds 1 to 8 bytes. Each engine keeps a free-running 16-bit byte position. A block starts at the
next multiple of 32 after the end of the previous block (0 after reset), so every block starts at a row
boundary. The position of word k is ``P = B + 8k`` mod 65,536, where ``B`` is the block's start.

The history is a ring of 1,024 rows of 32 bytes. Row ``r`` is the 32 bytes at positions 32r to 32r+31 (the
row count is the position divided by 32, mod 2,048). It is stored in bank ``r mod 4`` at address
``(r / 4) mod 256``. Each bank has two 256x128 data SRAMs (bytes 0 to 15 and 16 to 31) and one 256x32
SRAM holding the even parity bit of each byte.

Processing slots
~~~~~~~~~~~~~~~~

The engine is a pipeline of stages that a word passes in order, and all decisions below are made per word
in the word's own slot. Within a block, a word moves one stage each time the engine accepts a new word of
the same block, so the words of a block always occupy consecutive stages. Once the last word of a block has
been accepted, that block's words move one stage every cycle until they have left. Nothing in the token
stream therefore depends on the cycles between words. It also follows that when the source pauses inside a
block, the tokens of the words already received wait for the next word of that block. The engine's
pipeline never waits for the token sink.

When word k is in its history request slot (stage E5), the words k+1 to k+5 of its block have been
accepted, or else every word of its block has.

Hash lookup and insert
~~~~~~~~~~~~~~~~~~~~~~

For each byte i (0 to 7) of word k whose four bytes ``P+i`` to ``P+i+3`` all lie in the block, the key is
those four bytes read little-endian, ``K = b0 | b1 << 8 | b2 << 16 | b3 << 24``, and the hash is the 9-bit
value

``H = K[8:0] ^ K[17:9] ^ K[26:18] ^ {4'b0000, K[31:27]}``

``H[8:7]`` is the hash bank and ``H[6:0]`` the bucket. Per hash bank, only the lowest i that maps to it
takes part: it reads that bucket and inserts ``P+i``. The other positions that map to the bank are dropped,
neither looked up nor inserted.

A bucket holds four 16-bit positions, newest first (way 0 in bits [15:0]). An insert shifts the ways down
by one, drops way 3 and writes the new position as way 0. A lookup by word k sees the bucket after every
insert made by the words before it, in this block and in earlier blocks, and none of word k's own. After a
reset and after every BIST run, every way of every bucket is 0 before the first word is accepted.

Candidates and the window
~~~~~~~~~~~~~~~~~~~~~~~~~

A way ``Q`` read for byte i gives the offset ``D = (P + i - Q) mod 65,536`` and the source position
``S = P + i - D``. ``C`` is the compare depth (the parameter ``COMPARE_BYTES``). The candidate compares
the ``C`` bytes at ``S`` to ``S+C-1`` against the input at ``P+i`` to ``P+i+C-1``. It is a valid candidate
when all of these hold:

- ``1 <= D <= (P + i - B) mod 65,536``, so the source starts inside the block;
- every row that holds a source byte ``S`` to ``S+C-1`` has been written to the history for this block
  in a slot before word k's slot (see Row writes);
- the first source row is at least ``row(P) - 1022``, where ``row(P)`` is the row of the word's position.

The last rule is the overwrite limit. A row is overwritten by the row 1,024 after it, and the rows written
before word k's slot are at most the row of word k+4, which is at most ``row(P) + 1``. The largest offset
that a valid candidate can have is therefore ``32,704 + (P mod 32) + i``, at most 32,735, and the
smallest such limit, at ``P mod 32 = 0`` and ``i = 0``, is 32,704.

The continuation
~~~~~~~~~~~~~~~~

Word k also has a continuation candidate at byte 0, with an offset taken from the words ahead of it:

- the offset of the running match after the decision of word k-6, if a match is running then;
- else the offset of word k-5's best START candidate (see Compare), if word k-5 had one;
- else word k has no continuation.

Only words of the same block count here. The continuation is a candidate like the others: it compares
``C`` bytes from byte 0 at its offset, and it must pass the window rules above.

Row writes
~~~~~~~~~~

Each row of a block is written once, with its parity, into its bank. A row is complete when its last word
in the block has been accepted, and the last row of a block may be partial (its other bytes are written as
0). Let word L be the last word of row R in the block and F the block's first word. The write of row R is
tried in every slot from that of word ``max(L-5, F)`` up to that of word L, until it is granted. In a
block ended by an ABORT word, a last row that is not full is only known to be complete when the ABORT word
is accepted, so its tries start in the slot of word ``max(L-4, F)``.

Rows are written in order. In each slot only the two lowest unwritten rows of the block whose tries have
started are tried, and the higher of the two is granted only in a slot in which the lower one is granted
too. When two rows are written in one slot, the lower one is the row written first (INJ_PARITY).

A row write is always granted in the slot of its own last word (see Bank grant). Every row of a block is
therefore written, at most five slots after the slot of word ``max(L-5, F)``. Before word k's slot every
row of the block below ``row(P)`` has been written, while row ``row(P)`` and the row after it may or may
not have been.

Bank grant
~~~~~~~~~~

In each slot, each history bank serves at most one request, a read or a write. A read needs the banks of
all rows that hold its ``C`` source bytes. A valid continuation or hash candidate is one that passes the
window rules (Candidates and the window). Requests are served in this order:

1. a row write in the slot of its row's last word;
2. the continuation;
3. the other row writes, if word k has a valid continuation;
4. the valid hash candidates, by i and then by way (way 0 first);
5. the other row writes, if word k has no valid continuation.

A request that finds one of its banks taken is refused. A row write in step 5 is also refused when a
valid hash candidate of word k needs its bank, whether that candidate is granted or not. A refused row
write is tried again in the next slot. A refused candidate is dropped. At most four candidates are granted
in a slot.

Compare
~~~~~~~

Each granted candidate's length is the number of leading bytes, 0 to ``C``, for which the source byte
equals the input byte. Input bytes beyond the end of the block count as unequal. The candidate's parity
error flag is set when any of its first ``length`` source bytes fails its parity bit.

A candidate at byte i is a START candidate when its length is at least ``9 - i`` (it reaches into the next
word) and word k is not the last word of its block. The best START candidate has the greatest length, then
the lowest i, then the lowest bank of the row that holds S.

Decision
~~~~~~~~

The engine keeps one running match: its offset, its length so far and that length mod 3, the offset mod 3
carried from its START, the coverage (how many bytes at the start of the next word are already known to
match), and its error record. ``n`` is the number of bytes in word k (8, or 1 to 8 in the last word).

A byte-0 proof for the running match is a granted candidate at byte 0 (the continuation or a hash
candidate) whose offset equals the running offset. Its length says how many bytes of word k match.

When a match is running:

- word k is covered when the coverage is at least ``n`` or a byte-0 proof has length at least ``n``. The
  match grows by ``n`` bytes, and word k makes no token. The new coverage is the greater of
  ``coverage - n`` and each proof's ``length - n``, and at least 0. If word k is the last word of its block
  the match ends here with END (trailing count 0, ``last`` set).
- otherwise the match ends in word k. Let ``m`` be the greater of the coverage and the longest proof's
  length (``m < n``). The match grows by ``m`` bytes, and word k makes END with the ``n - m`` bytes after
  the match as trailing literals.
- if ``m = 0``, the END (trailing count 0) is followed by word k's own token, decided as below.

When no match is running, or for word k's own token after an END with ``m = 0``:

- if word k has a best START candidate at byte i with length ``l``, word k makes START with its first i
  bytes as prefix literals. The new match has length ``8 - i``, coverage ``l - (8 - i)``, and the
  candidate's offset.
- otherwise word k makes LIT with its ``n`` bytes.

A START never comes from the last word of a block. The final token of a block has ``last`` set.

Check
~~~~~

Every END is checked before it is pushed into the token FIFO. The check fails when any of these holds:

- parity: a byte that the match used (the START candidate's first ``length`` bytes and each covering
  proof's bytes) failed its parity bit;
- residue: the carried offset residue differs from the offset mod 3, or the carried length residue
  differs from the END's length mod 3;
- window: the offset is 0 or above 32,735, or the match's source start lies before the block's start.

A failing END is replaced by CTRL ERROR (payload bits for every failed check, ``last`` set), and the
words of the block after it make no token. Which proof a covered word uses does not change the record,
since every proof at the running offset reads the same bytes.

Token FIFO and flow control
---------------------------

Each engine pushes its tokens into a token FIFO of 16 entries, which drives the engine's token output. A
word makes at most one token, except that a word can make END and its own token when the word before it
was covered and made none. The engine holds ``word_ready`` low unless the FIFO's free entries exceed, by at
least two, the number of words (data and configuration) that it has accepted and not yet turned into
tokens. One spare entry covers the second token of a word that ends a covered run, and one covers the word
that may be accepted in the same cycle. A token sink may therefore drop ready at any time for any length:
the input stalls and no token is lost. With the sinks ready, ``word_ready`` stays high and every engine
takes one word per cycle.

The top's token path to the east edge is a chain of two-entry buffers, so ready and valid are registered
at every stage, and the top's own output registers drive ``m_tokN_data`` and ``m_tokN_valid``.

Latency
-------

The last word that a token depends on is word k+2 of its block, or the block's last word if that comes
first (word k+2 holds the last byte that word k's compare reads at ``C = 16``). While the block streams
without a pause and the sink is ready, a token is at the engine's token port at most 15 cycles after that
word is taken at the engine's word port.

Memory BIST
-----------

A BIST_START beat is obeyed by the top:

1. ``s_axis_tready`` goes low after the beat and stays low until the run has ended.
2. Each engine with an open packet is sent an ABORT word. The engine takes it as the end of the open block:
   the words it holds are decided as if the block ended before the ABORT word, their tokens are sent with
   ``last`` clear, and CTRL ABORT follows. The top then discards the rest of that packet's beats, up to and
   including its ``tlast`` beat, when the stream resumes.
3. Once every engine has taken every word sent to it, and the engines have had 32 cycles to drain their
   pipelines, the collar selects move to the BIST side. Every macro is idle for at least two cycles
   before and after each change of the selects.
4. March C- runs on all 64 macros at once: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0);
   ⇕(r0), over addresses 0 to 255, one operation per cycle (2,560 operations). A 128-deep macro ignores
   operations at addresses 128 and up. "0" is all zeros and "1" all ones.
5. Each read is compared with its expected value after the functional read register, and a mismatch sets
   the macro's sticky fail bit. The fail bits are cleared when the run starts.
6. After the last compare the selects return to the functional side, ``test_bist_done`` rises and
   ``test_bist_fail`` shows the OR of all 64 fail bits. Both hold until the next BIST_START beat or reset.
   When a BIST_START beat is taken at edge n, both are low after edge n+1.
   Each engine sends CTRL BIST with its 16 fail bits and clears its hash banks as after reset.
   ``s_axis_tready`` rises again in the cycle after ``test_bist_done`` rises. Beats taken then wait in the
   spine until the engines have cleared their hash banks.

``test_bist_done`` rises within 20,000 cycles of the cycle in which the BIST_START beat is taken (about
2,700 in this design). The macros of engine e are numbered for its fail bits:

======  =========================================
bits    macro
======  =========================================
0-3     hash bank 0 to 3 (128x64)
4-11    history bank b data low (4+2b) and high (5+2b)
12-15   history bank 0 to 3 parity (256x32)
======  =========================================

Reset
-----

``rst_n`` is registered at its pin before it acts. If ``rst_n`` is first sampled low at edge n, a beat
taken at edge n is lost with the reset, ``s_axis_tready`` is low after edge n, and every ``m_tokN_valid``
is low after edge n+1. If ``rst_n`` is then first sampled high at edge m, after at least 4 edges that
sampled it low, ``s_axis_tready`` is high after edge m+160. Until then both stay low, while the engines
leave their reset and clear their hash banks. For a reset of any width, every ``m_tokN_valid`` stays low
from edge n+1 until ``s_axis_tready`` rises.

A reset loses every block in flight and every token not yet taken, abandons a BIST run
(``test_bist_done`` and ``test_bist_fail`` return to 0), disarms every injection, clears the STATUS
counters, and sets every engine's position to 0. No beat is accepted while any part of the design is in
reset, nor during the hash bank clear that follows a reset.

Where requests meet
-------------------

============================================  ==========================================================
requests                                      outcome
============================================  ==========================================================
hash lookup against in-flight inserts to the  the lookup sees every insert of every earlier word and none
same bucket                                   of its own word's; the engine forwards the inserts that have
                                              not reached the SRAM
two positions of one word in one hash bank    the lowest byte takes part and the others are dropped
history bank: continuation, row write and     one request per bank per slot, in the order under Bank grant
hash candidates
configuration word against the blocks around  it takes effect between them (see Configuration beats)
it
BIST start against open blocks                ABORT ends each open block after its received words, and the
                                              rest of its beats are discarded
token sink stall against the token FIFO       the input stalls through ``word_ready``; no token is lost and
                                              the token stream is unchanged
beats of the four engines                     each engine's tokens keep the order of its words; the order
                                              between engines is free
reset against everything                      stated edge by edge under Reset
a configuration beat inside an open packet    the beat is dropped, unless it is BIST_START
============================================  ==========================================================

Engine ports
------------

Every engine input goes to a register at the port, except ``tok_ready``, which only enables the FIFO's
pop. Every output comes from a register. All pins are on the engine's spine edge.

====================  ====  =====  ==================================================================
port                  dir   width  meaning
====================  ====  =====  ==================================================================
``clk``               in    1      clock
``rst_n``             in    1      reset, a registered copy from the top
``word_data``         in    64     word bytes, byte j in bits [8j+7:8j]; the configuration word for
                                   ``word_cfg``
``word_bytes``        in    4      bytes in the word, 1 to 8, less than 8 only on a block's last word,
                                   ignored on configuration and ABORT words
``word_last``         in    1      last word of a block (set on configuration and ABORT words too)
``word_cfg``          in    1      the word is a configuration word: ``word_data[7:0]`` is its opcode,
                                   0x01 to 0x04 as above, or 0x7F for ABORT
``word_valid``        in    1      word valid
``word_ready``        out   1      word taken when high with ``word_valid``
``tok_data``          out   80     token
``tok_valid``         out   1      token valid
``tok_ready``         in    1      token taken when high with ``tok_valid``
``bist_sel``          in    1      collar selects: 1 drives the macros from the BIST side
``bist_op_valid``     in    1      a March operation is present
``bist_op_write``     in    1      the operation writes (else reads)
``bist_op_addr``      in    8      operation address
``bist_op_data``      in    1      data polarity: 0 all zeros, 1 all ones
``bist_op_compare``   in    1      compare this read's data with the polarity
``bist_clear``        in    1      clear the sticky fail bits
``bist_end``          in    1      one-cycle pulse: the run is over; send CTRL BIST and clear the hash
                                   banks. The clear takes 128 cycles, and ``bist_sel`` must not rise
                                   before it has ended.
``bist_fail``         out   16     sticky fail bits, one per macro
``test_se``           in    1      scan enable
``test_si``           in    8      scan inputs
``test_so``           out   8      scan outputs; 0 in the RTL
====================  ====  =====  ==================================================================

A configuration word or an ABORT word takes one slot of its own in the engine's pipeline, so its STATUS,
ABORT or BIST token comes out in order with the tokens around it. An ABORT word received with no open
block makes CTRL ABORT alone. STATUS does not count it. The top's BIST broadcast reaches all four engines
in the same cycle.

``word_ready`` falls one edge after the engine samples ``rst_n`` low, and a word taken at either edge is
lost. The top offers no word while an engine's ``rst_n`` is low.

Scan chains
-----------

Chains 0 to 5 are the top's own, on ``test_si[5:0]`` and ``test_so[5:0]``. Chain j (0 to 7) of engine e
is on ``test_si[6 + 8e + j]`` and ``test_so[6 + 8e + j]``. In shift mode (``test_se`` high) every flip-flop
of a chain shifts toward its scan output on each clock. The chains are inserted after synthesis, and the
scan pin map lists every chain's length and order (see the integration notes).
