Design review
=============

Before design work started, reviewers who had no part in the plan read only the requirements and the
plan and tried to break it. They worked concrete cases through it step by step, recomputed its budgets,
and reported only faults they could show with a failing case. The plan was then fixed, and the
interface specification carries the fixes. Later work that changes the architecture gets the same
review. The second table holds the review of the changes that the interface specification made to the
plan.

Each row names the run or flow step that must show its fix. The bench runs are workload, stalls,
lengths, matches, records, config, bist and reset on the top, and workload, latency, bist, proofs, rows
and fifo on the engine alone. The table does
not record results, which are kept with the runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-1
     - A bucket still holds a position whose ring slot was rewritten one cycle before the read, so a
       copy at offset 32,768 compares the input with itself and passes the checker.
     - serious
     - The filter and the checker require every row read to be written and not yet overwritten at that
       read. The first review left the largest offset to be derived. The overwrite rule now makes it
       32,704 + (P mod 32) + i, at most 32,735.
     - matches (repeats at offsets 32,768 - 96 to 32,768, no offset above 32,735)
   * - DR-2
     - A 48 KB zero block gives a legal long copy whose span reaches outside the last 32 KB, and a
       whole-span rule stops it.
     - serious
     - Window checks are made per read. At END the checker requires an offset of 1 to 32,735, a source
       start inside the block and a clean record of reads.
     - matches (64 KB zero block, repeated 96-byte records)
   * - DR-3
     - Two byte-0 matches at offsets 8 and 24, the lowest bank wins, and the running match at offset 8
       ends early.
     - serious
     - E8 reports byte-0 proofs apart from the best START. The interface specification widened the
       first review's fix: any granted byte-0 candidate at the running offset proves a word, and the
       continuation offset comes from word k-6's match or word k-5's best START.
     - matches (one START and one END per block)
   * - DR-4
     - In 96-byte records the continuation needs the bank that the row write holds, is dropped, and the
       match ends every 32 bytes.
     - serious
     - Changed twice since the first review. A row write is tried in every slot from max(L-5, F) to
       that of its last word L and waits in one of two pending-row registers. The grant order is now
       last-try row write, continuation, other row writes if the continuation is valid, hash
       candidates, other row writes if it is not (on banks no valid hash candidate needs). In 96-byte
       records row R is written at word 4R, a slot the continuation leaves free. A byte-0 hash
       candidate at the running offset also proves a word.
     - records (one copy), matches (offsets 1 to 200 against the model's token stream)
   * - DR-5
     - END and LIT leave together at a word boundary, the sink drops ready for a cycle, and a one-entry
       skid buffer loses a token.
     - serious
     - A 16-entry token FIFO at the engine output. The second review tightened the reservation:
       ``word_ready`` needs free entries to exceed the words in flight by at least two.
     - stalls
   * - DR-6
     - A BIST start beat in the middle of a block either hangs the stream or zeroes rows under the open
       block.
     - serious
     - Changed after the second review. The top first sends an ABORT word to each engine with an open
       block, then waits for the drain, and the rest of the packet is discarded up to its ``tlast``.
     - bist
   * - DR-7
     - After reset the first block reads unwritten hash buckets, and X spreads to the history address,
       the SRAM model and token valid.
     - serious
     - The engine clears every bucket after reset and after each BIST run, and holds ``word_ready`` low
       while it clears. ``s_axis_tready`` first rises 160 cycles after reset.
     - reset, and the four-state simulation after reset
   * - DR-8
     - The 400 ps output budget counted from the clock pin leaves no room after the insertion delay.
     - serious as reported, not a fault
     - No change to the design. Port budgets count from the mean clock arrival, so insertion delay
       cancels. Latency targets are 350 ps trunk and 300 ps engine tree at SS, and port registers
       stand next to their pins.
     - timing at SS in ``func`` and ``bist`` (port budgets) and flat timing of both levels
   * - DR-9
     - A 20 um spine band puts the west pins and about 420 lengthwise wires on M4 and M6, over half the
       tracks before any cell.
     - serious
     - Spine band 30 um (38% of its M4 and M6 tracks), west column 20 um, east column 10 um. Top about
       825 x 273 um, engine about 392 x 121.5 um (first planned at 714 x 238 and 337 x 104 um).
     - top global route with no overflow in the band, and its track use in the run record
   * - DR-10
     - A configuration beat between two blocks overtakes the first and hits it, and a STATUS token
       overtakes its tokens.
     - minor
     - Configuration words travel down the engine's word path. The interface specification adds that
       a configuration beat inside an open packet is dropped, unless it is BIST_START.
     - config
   * - DR-11
     - The filter removes every out-of-window candidate, so the checker's window failure is unreachable.
     - minor
     - INJ_POSITION replaces a START's source position after its compare, so its offset becomes 0.
     - config (expects CTRL ERROR with the window bit)
   * - DR-12
     - The kit's SRAM models OR a write into the old word, and the register file's model has the wrong
       ports.
     - minor
     - The project writes its own models from the Liberty pins.
     - bist on RTL and on the final netlist
   * - DR-13
     - A block that follows another at once writes its row 0 where the earlier block's last read
       points.
     - minor
     - Free-running positions and a ring history. The interface specification adds that a block starts
       at the next row boundary after the previous one ends.
     - lengths (back-to-back blocks with repeats across the boundary)
   * - DR-14
     - The collar selects are untimed in both modes but flip at 1 GHz, so a flip next to a write can
       miss it.
     - minor
     - Selects change only with every macro idle two cycles before and after, which is the written
       reason the paths are untimed. An RTL assertion checks it.
     - bist, with the assertion
   * - DR-15
     - A source that sends whole blocks one after another runs at 8 GB/s.
     - minor
     - The interface specification states that the source interleaves the engines' packets beat by
       beat.
     - workload (32 GB/s), lengths (one engine alone at 8 GB/s)
   * - DR-16
     - The spine between north and south engines can be read as a channel wider than 10 um.
     - minor
     - The spine band is the top's placement region, not a channel.
     - floorplan check (gaps between the engines on each side)
   * - DR-17
     - No bump pitch was given, so the 2.0% top share could not be checked.
     - minor
     - Each rail on a 40 um grid of 16 um pads, VDD and VSS offset by 20 um, sources on the M9 straps
       under the pads.
     - ir at both levels
   * - DR-18
     - East engines off the top's M5 grid by half a pitch, and the correction makes the channel 10.024
       um.
     - minor
     - Partition origins on a 0.432 um grid (M5 pitch and site width), with the channel at most 10 um.
     - floorplan check (pins on the top's tracks in both orientations)

The first review also noted, without calling it a fault, that the bank grant plus the address into the
macro setup is close to the cycle at SS. The plan allows the grant a stage of its own, and the latency
budget has room for it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - id
     - case
     - outcome
     - fix
     - covered by
   * - S-1
     - A match starts at byte 4 of word w with offset 4,096 and length 5, after an earlier word won at
       offset 1,024. Word w+1's continuation is read at 1,024 and all eight bytes match there, so the
       old rule extends the 4,096 copy with bytes proven at another offset. The copy is wrong and
       passes every check.
     - fixed
     - A word is covered only by a byte-0 proof whose offset equals the running offset (the interface
       specification, section Decision). Otherwise the match ends at the coverage proven by the
       starting word's own compare.
     - proofs on the engine alone (word 601 after a START at offset 4,096, its eight bytes equal at
       1,024), matches (edited-field case)
   * - S-2
     - A full row arrives every four cycles while the continuation needs the same bank in every cycle,
       so a row write that waits for a free bank is never made before the next row replaces it.
     - fixed
     - Changed for DR-4. A row write is tried in every slot up to that of its last word, where it
       outranks the continuation, so every row is written at most five slots after its first try, and
       two pending-row registers hold the rows that wait. A continuation is refused only by a last-try
       write, at most once per row, and the match then ends at its proven coverage.
     - rows on the engine alone (offset 32,632: each of 38 rows waits five slots and is written in its
       last try, with no continuation refused, then copies that read every row), records
   * - S-3
     - A covered run ends at a word boundary while the sink stalls. The word makes two tokens and a new
       word is accepted in the same cycle, so the FIFO reservation is one entry short.
     - fixed
     - ``word_ready`` needs free entries to exceed the words in flight by at least two.
     - fifo on the engine alone (END and LIT pushed with 14 entries held and the sink stalled, and
       the FIFO full at the end of the stall), stalls
   * - S-4
     - A BIST start beat arrives in the middle of a block. The engine holds the block's last words
       until the next word arrives, but that word stands behind the start beat, so the drain never
       finishes.
     - fixed
     - The top first sends an ABORT word to each engine with an open block. It ends the block with the
       words received, and only then does the top wait for the drain.
     - bist (a second start beat, for engine 1, right behind a beat inside its block, with engines 0
       and 2 inside blocks and engine 3 between blocks)
   * - S-5
     - A reset arrives in the middle of a block, the source carries on with the block's remaining
       beats, and the engine compresses them as a complete and valid block.
     - fixed in the specification
     - ``rst_n`` resets the source's packet state too, and the first beat for each engine after reset
       begins a new block.
     - reset (the source carries on after a reset that cuts two blocks and two discards, and a STATUS
       beat comes first on one engine)

Engine floorplan review
-----------------------

The engine floorplan was redrawn after run R08: the macros in two groups at the ends of the core, the
hash stacks beside a centre column, and fenced channels. Before its first run a reviewer who had no
part in it read only the requirements and the plan and tried to break it, with hand estimates from the
kit's Liberty and wire values. The review also confirmed the macro sizes and pin edges, the layer
directions, the crossing demand and supply, the channel cell area (about 200 um2 of 816 um2), the
grid snapping, the BIST depth and the token side.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - F-1
     - The plan gives three engine widths (380.2 um from run R08, 392.3 um from its outline formula, 336.96
       um in an example). With 380.2 um engines at the table's origins the gap between two engines is 21.8
       um against the 10 um limit, and with the gap closed the top is 2.93:1.
     - serious
     - The engine outline is derived once, from the scan netlist at every run, and the plan now gives R08's
       figures for it. The top's outline and origins follow from the engine's abstract, and the floorplan
       check holds the top to 3:1.
     - floorplan check on both levels
   * - F-2
     - A leaf of 84 um plus the band, with about 30 flops, has about 150 to 250 ps of slew at SS against
       the 60 ps limit, and the farthest read registers are about 270 um from the clock pin, so insertion
       reaches about 300 ps with no margin.
     - moderate
     - Each channel gets two or three leaves from the tree builder's sink clusters of at most 50 um, inside
       the fence. Insertion is measured after the clock tree and replaces the target.
     - clock tree and global route reports, sign-off clock slew
   * - F-3
     - The address path from the grant to banks 0 and 3 grows by about 38 um, to about 170 um from the
       centre column, on the plan's tightest path.
     - moderate
     - The path is judged at global route after repair. If it misses, the grant's outputs get a copy per
       group at its inner edge, or the grant takes its own stage.
     - global route setup report
   * - F-4
     - The drop along the engine's M6 straps between the top's M7 straps belongs to neither level's share,
       about 0.6% at a 40 um M7 pitch.
     - moderate
     - The top's M7 pitch over the engines is given in section Power grid and sized with this term counted
       in the top's share.
     - sign-off IR drop at both levels
   * - F-5
     - The hash register files' 64 write-mask pins are tied, and tie cells are not collar cells, so 128
       tied pins in channels C and D have no place.
     - moderate
     - Any added cell whose loads are all in one fence joins it, tie cells included.
     - floorplan and placement logs (cells joined per fence)
   * - F-6
     - A data channel has about 472 vertical tracks north against about 530 outside signals, and the 1 um
       keep-out leaves 7.72 um for cells.
     - moderate
     - Reads leave east on M6 and write data comes in on M5 over the columns. Channel congestion is judged
       by global route before any detailed route. Run D's global route overflowed at the mouths of the
       east channels, under the token FIFO, and the fix is still open (run record R11).
     - global route congestion report
   * - F-7
     - Aligners 1 and 3 take one bank from each group, so one input travels about 170 um plus the climb out
       of channel A or F, not 113 um.
     - minor
     - The statement is corrected. About 120 ps at SS fits the read-to-E7 cycle.
     - global route setup report
   * - F-8
     - A macro placed on the core edge at 0.54 um puts its pins 0.012 um off the M4 tracks.
     - minor
     - Already met: macros stand at y = 0.576 um, a multiple of 0.048 um, and the floorplan check refuses a
       macro off the tracks.
     - floorplan check
   * - F-9
     - A height of 121.5 um cannot be a multiple of an M6 strap pitch on the M6 tracks, and the power
       estimate of 2.3 W/mm2 over the top is 0.52 W, not 0.39 W.
     - minor
     - The rule now asks for an even number of rows and MX origins that put the straps on the top's M6
       tracks. The power figure is corrected with the top's grid.
     - floorplan check, sign-off IR drop
