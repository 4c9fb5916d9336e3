Verification plan
=================

We verify the engine against Engine interface. A bit-exact reference model turns each
test case into stimulus and expected results, a self-checking testbench drives the
design with them and compares, and assertions in the RTL watch the timing rules that the
outputs alone do not show. The same bench runs on the RTL and on the netlists. Scan, BIST
and reset behaviour get their own short simulations of the final netlists. The status table
at the end gives the result of each item and the run that gave it.

Reference model
---------------

The model is written from Engine interface alone. It takes a case (register and tile
settings, and a list of crossings with their hit and strip words) and applies the
processing rules: phi sweep, doublets, linking, seeds and fits, strip check, isolation
and candidates. It writes the stimulus and the expected candidates and counter values of
each crossing into ``tests/cases/``, and the bench reads them from there. The cases are
committed together with the model that generates them.

Some outcomes depend on timing, and the model gives the bench what it needs to judge
them:

* Candidates within one crossing may leave in any order, so the bench compares each
  crossing's candidates as a set, and crossings in order.
* When more than eight candidates enter a crossing, the eight kept depend on result
  arrival. The model lists all candidates, and the bench checks that the ones received
  are among them and that ``CAND_DROP`` counts the rest.
* ``QUAD_DROP`` depends on the deadline. Cases other than those that aim at the deadline
  are built to finish well inside it, and there the bench requires ``QUAD_DROP`` to be 0.

Testbench
---------

The bench is written from Engine interface, not from the RTL, and not by the RTL's
author. It drives the five input streams with programmable gaps, takes candidates with a
programmable ``cand_ready`` pattern, and has an AHB-Lite master and a TAP driver. It
checks each output word and register read against the model's files, checks the
valid/ready rules on all streams in both directions, and stops a run that hangs with a
watchdog. Each run ends with a single pass or fail line. The design's SRAMs run on
the project's own models. A run injects a stuck-at bit into one of them with a plusarg
that names the memory, address and bit, so the bench never reaches inside the design.

The bench has twelve simulations, which sign-off takes at most. Two of them play several of the
runs below in turn, each after a reset of the bench and of every clock domain: ``tap_regs`` with
``bist_ahb``, and the seven runs from ``chained_passes`` to ``list_limit``. Together they must stay
under 40 seconds, because the netlist and mutant checks repeat them many times.

==============  =================================================  ===================================================
run             stimulus                                           checks
==============  =================================================  ===================================================
workload        Back-to-back crossings of 90 seeds of 4x4, with    Prints ``FIGURE fits_per_crossing N``, the mean of
                no source gaps and ``cand_ready`` high.            the fits completed in every crossing but the first
                                                                   two and the last, which must reach 1,440. No hit
                                                                   stream is back-pressured in steady state, and the
                                                                   candidates equal the model's. The run gives the
                                                                   activity for power.
single_quads    Back-to-back crossings of 128 seeds with one       No hit stream is back-pressured in steady state,
                quadruplet each.                                   and the shared list ports leave every result as
                                                                   the model has it.
empty_overfull  A crossing with one layer empty (``last`` on a     ``HIT_DROPn`` and ``STRIP_DROP`` count the excess,
                marker word), one with more than 128 hits on a     and later crossings stay in step on every layer.
                layer and one with more than 32 strip words.
bitmaps         Back-to-back crossings with different bitmaps,     Each crossing's vetoes and isolation sums match,
                the strip stream running late against the hits.    and no seed leaves before its ``strip_last``.
cand_stall      Dense crossings with ``cand_ready`` low for        ``CAND_DROP`` counts the excess and an offered
                hundreds of cycles across crossings.               candidate never changes or disappears. Dispatch
                                                                   waits for its parity's buffer and grid, and
                                                                   ``DEADLINE`` stands still meanwhile.
random          Random gaps on every stream, random                Every candidate and counter matches the model.
                ``cand_ready``, random windows, tolerances and
                thresholds.
resets          Each reset alone in mid-traffic, a one-cycle       Each reset does what Engine interface (Resets)
                ``rst_n`` pulse, an access in the first cycle      says. Streams restart at a crossing's first word,
                after each reset ends, and a short ``rst_n``       AHB accesses during a core reset end with ERROR,
                while a TAP BIST request is pending.               and the TAP request is withdrawn and not acted on.
                                                                   Every stream ``ready`` and ``cand_valid`` is low
                                                                   at each clock edge at which ``rst_n`` is low after
                                                                   power-on.
bist_ahb        BIST from the register while idle, while a         The status word shows done and pass.
                crossing is partly loaded, and with a fault        A busy start sets ``refused`` and changes nothing
                injected into one memory.                          else. A fault gives the right mask, first ID,
                                                                   address and element. Every ``ready`` stays low
                                                                   from the accepted start to the end.
bist_tap        BIST from the TAP, alone, in the same cycle as a   The status reads correctly through the TAP, two
                register start, and while busy.                    starts give one run, and a busy start is refused.
tap_regs        TAP reset, IDCODE, BYPASS, every instruction       IDCODE reads 0x10471001 and IR capture 0001.
                code and ``SCAN_MODE``. Every register's reset     ``test_mode`` writes and reads back. Reset values,
                value, write and read, a non-word ``ahb_hsize``    access types, ERROR on a non-word size, counters
                and unmapped offsets.                              clearing on write and unmapped offsets reading 0.
tilecfg         ``TILE_CFG`` to one tile and to all tiles, with    Each tile's fits match the model with that tile's
                different coefficients per tile, and writes        registers. Writes for other tiles and other
                while tiles are fitting.                           registers are ignored. A fit in flight during a
                                                                   write may use either value.
                Then 112 crossings that the bench makes itself,    Each register alone changes the candidates. Of
                of one seed with eight fits and every fit let      the eight crossings of each tile's turn, exactly
                through: all tiles alike, each register changed    one gives that tile's changed candidates and
                alone, and one tile's 23 registers changed at a    seven the unchanged ones.
                time.
chained_passes  Two crossings on every stream from one cycle, one  The first pair goes in one word a cycle from one
                word a cycle, the second right behind the first:   cycle. Both crossings end with no candidate, and
                1, 9 and 10                                        ``STATUS`` bits 1 to 5 read 0 within 4,000 cycles.
                doublets on lists 01, 12 and 23 and no seed, then  The streams take all six crossings within 12,000
                a layer-1 hit alone. The pair repeats once the     cycles more, and the candidates and counters match
                engine is idle, with two crossings of one track    the model.
                right behind it.
last_seed       Five copies of a crossing of 33 seeds and 185      Every crossing gives both candidates of its last
                quadruplets, every hit stream                      seed, ``FITS`` counts 185 a crossing and
                one word a cycle from one cycle. The bitmap        ``QUAD_DROP`` stays 0.
                vetoes all fits but the two of the last seed, and
                starts with the hits, 20, 40 or 60 cycles later,
                or 500 cycles later.
short_bitmaps   Bitmaps of fewer than 32 words                     A fit next to the set bin has its strip layer in
                whose last word has bit 31 set, with tile          the mask, also when that bin is the last one sent,
                registers that predict every strip layer at        and with ``STRIP_MAX`` 0 it is vetoed. Fits two
                ``phi0 >> 8``: 23 words ending on bin 223 of       bins away, on the next layer or next to a bin of an
                strip layer 2 with a fit at bin 224, that bitmap   earlier crossing have no hit. Candidates and
                sent whole, bitmaps ending inside each strip       counters match the model.
                layer with fits one bin before, one after and two
                after the set bin, and bitmaps ending with strip
                layers 0 and 2 with fits at bins 254 and 0. Each
                crossing also has a fit next to the set bin of
                the last short bitmap in its buffer. All with
                ``STRIP_MAX`` 7, then again with 0.
in_flight       A read of ``REVISION``, a read of ``ID`` and a     An access still waiting four ``hclk`` cycles after
                write, each with ``rst_n`` falling at 80 points    the fall ends with ERROR, and one that ends OKAY
                312 ps apart, 0 to 25 ns after its address         before then returns its register. The written
                phase, and low for ten ``clk`` cycles.             register holds its reset value after the reset.
                Then TAP captures of the BIST status word with a   A capture reads the word as it was at most ten
                core reset from 80 ns before the scan to 250 ns    ``tck`` cycles before. A write that ends OKAY in
                after it.                                          those four cycles cannot be told at the ports
                                                                   from one performed before the reset.
status_pending  One crossing of one track with a blank bitmap,     Every read shows a bank bit or bit 5, and every
                all streams from one cycle, with ``STATUS`` reads  start is refused. The crossing gives one fit and
                or BIST starts back to back from the first word    its candidate.
                until the candidate has left, in four passes that
                delay the accesses by a few cycles each.
bank_budget     The four full crossings of Engine specification,   At the first ``DEADLINE`` a seed of 16 is fitted.
                Bank budget (``tests/cases/budget``,               At the second all 1,440 fits are made with
                ``budget_groups``, ``budget_squares`` and          ``QUAD_DROP`` 0, and at the reset value with the
                ``budget_crowded``: 128 hits a layer, 90 seeds of  idle cycles as well, except that
                4x4, 128 sweep steps), one word a cycle on every   ``budget_crowded`` loses 32 quadruplets there. The
                layer from one cycle with the bitmap alongside,    candidates are the model's, or come from its pool
                after a core reset each time: ``DEADLINE`` one     where the candidate buffer drops the rest. No hit
                cycle past the first seed, then one past the last  word waits for ``ready``.
                (287 and 643, 307 and 663, 316 and 672, 356 and
                712), then the reset value with 61, 41, 32 and 0
                idle cycles spread evenly over each layer.
list_limit      Two copies of a crossing of 36 straight tracks,    ``LIST_DROP`` reads 32 after both crossings (16
                each with a second layer-1 and layer-2 hit 30      each) and ``FITS`` 64. Each crossing gives one
                past its own in phi and 1,000 up in z: 144         candidate, that of track 0, whose own doublet
                doublets for the 128 places of list 12 and 36 on   takes the first place of the list half. The own
                lists 01 and 23. The own doublet of track 32 is    doublet of track 32 is dropped and gives no
                the first one dropped, and the bitmap vetoes       candidate. Candidates and counters match the
                every bin but those of tracks 0 and 32.            model.
==============  =================================================  ===================================================

The last seven runs play in one simulation (``+test=`` with their names separated by commas). Their
waits are bounded, so a crossing that never ends fails with the
``STATUS`` it left rather than at the watchdog. A crossing right behind the one before needs
nothing new in the case files, since its start offset is 0 and its words have no gap.

Assertions
----------

The RTL carries these assertions, and all bench runs evaluate them.

=====================  ==================================================================
assertion              holds that
=====================  ==================================================================
read to tile           every hit word that the dispatcher reads reaches the tile's input
                       register within five cycles of its table read
SRAM port              each SRAM grants at most one access a cycle, in the stated
                       priority order
credits                no tile has more than two seeds outstanding
dispatch start         no seed of a crossing leaves before its ``strip_last`` and before
                       its parity's candidate buffer and grid are free
bank ownership         no hit word is written into a bank before the dispatch of its
                       previous crossing has ended
linker state           a middle doublet's state only moves from 1 to 2 to 3
candidate hold         an offered candidate stays unchanged until ``cand_ready`` takes it
BIST hold              no hit or strip ``ready`` is high from an accepted BIST start until
                       the run ends
reset length           the synchronized core reset is low for at least eight cycles
ports in reset         no stream ``ready`` and no ``cand_valid`` is high during a core
                       reset
follower idle          a list follower is idle when a link pass starts: every entry
                       written is taken and no list read is out
inner group kept       no inner group is dropped while a middle doublet of its hit waits
                       for its list-12 write
follower bound         a follower's ``used`` never passes the length of the head's inner
                       or outer group
follower capture       every write of lists 01 and 23 is captured by its follower
acknowledge hold       a core reset under an AHB acknowledge keeps the acknowledge for two
                       more cycles, so the fabric never reads the code as idle
=====================  ==================================================================

The constraints place exceptions only on crossings between clocks and on the
asynchronous reset inputs. A multicycle or false path inside one clock would need a
proof or an assertion in this table. Each assertion and each bench check must be seen
to fail once, on a fault planted in a copy of the design through the fault table of the
sign-off configuration. For example, an extra register on the seed path must trip the
read-to-tile assertion.

Netlist simulations
-------------------

The sign-off run repeats the bench runs on the synthesized and the final netlists, from
random start states. Three short simulations of our own cover what the bench cannot:

==================  ==================================================================
simulation          passes when
==================  ==================================================================
scan shift          on the final netlist of each level in shift mode, a pattern
                    shifted through each of the 36 chains comes out after exactly
                    the length that the chain definition gives, through all lockup
                    latches
BIST                on the final top netlist with the project's SRAM models, one run
                    passes all 13 memories, and a second run, with a fault injected
                    into one memory, reports that memory alone in the fail mask with
                    its ID, the failing address and march element
four-state          on the final netlists, from an unknown start, no control output
                    is unknown once its own reset has been applied
                    (``hit{0..3}_ready``, ``strip_ready``, ``cand_valid``,
                    ``ahb_hreadyout``, ``ahb_hresp`` and ``jtag_tdo_en`` at the
                    top, ``seed_credit`` and ``res_valid`` at the tile)
==================  ==================================================================

Each of these is seen to fail once, on a broken chain, on a memory fault that the run
does not expect, and on an output left without reset.

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and of its branches. Anything left
uncovered is either reached by a better test or excluded with a written reason. The
sign-off run also plants mutants in the RTL, and the bench must catch the share that its
limits ask for. A surviving mutant gets a better test. The design is never changed to
remove one.

Tile bench
~~~~~~~~~~

The top's bench sees a tile only through candidates. In the top's cases the model makes
289 candidates from 18,414 fits, and ``z0`` sits at its clamp in 86% of the fits, so many
tile mutants survived that bench. The tile's design bench is therefore a bench of its own,
``tile_unit_tb`` (``tests/tile/``), which drives one ``dtf_tile`` on its ports. Its cases
in ``tests/cases/tile_unit/`` are written by ``model/gen_cases.py`` from the reference
model. It has three runs. ``case=tile5`` and ``case=tile2`` run as tile 5 and as tile 2,
whose numbers differ in every bit, and each does the following:

* fits seeds with the reset values, after writes that no select allowed;
* writes all 23 registers with distinct values, through its own select and the all-tiles
  select, then writes for other tiles and for registers 23 to 62, which must be ignored;
* fits seeds whose sums of products fall exactly on a multiple of 2\ :sup:`14` or one
  below it, so that an error of one in any product changes the result;
* drives ``phi0``, ``kappa``, ``z0``, ``tanl`` and ``kink`` to both sides of each limit,
  and each strip extrapolation over its whole range;
* resets the tile in mid-traffic twice, once with two seeds fitting, one waiting for a
  credit and one cut off after five beats, and once with both seed buffers full, followed
  by a seed with no fit alone, so that a full flag left set by the reset would be fitted;
* resets with no traffic and fits with the reset values again.

The third run, ``test=workload``, offers 300 seeds of 4x4 hits back to back with the
reset values, each header as soon as a credit returns. Every fit must follow the one
before by exactly two cycles, and the run prints ``FIGURE tile_fits_per_crossing``, the
fits of one 360-cycle slot (180 at full rate). Its first and last fit bound the window in
which the tile's power is taken.

Every result beat is compared in order with the model's. In every cycle the bench also
checks that ``res_data`` is zero while ``res_valid`` is low, that beat 1 follows beat 0,
that no credit comes without a seed, and that ``seed_credit`` and ``res_valid`` are low
from the second cycle of a reset on. The result beats that arrive before a reset must be
the first of those expected, and the rest count as lost. The valids are random during a
reset, and the access after each reset comes in the first cycle that the tile takes,
one cycle after it samples ``rst_n`` high. Outside the workload, inputs that no valid
qualifies carry pseudo-random values. Every input changes on the falling clock edge, so
that the netlists, simulated without delays, sample it as the RTL does. A run takes 10 to
12 us of simulated time. ``make tile-bench-selftest`` shows each check failing on a bad
input: an inverted bit of expected beat 700, a seed held back in the workload, a reset
case that keeps too few beats, and a copy of the tile whose output registers ignore the
reset.

The tile's function checks (``signoff run -j 4 signoff/dtf_tile.toml --only
lock,design,bench,coverage,mutants``) gave these figures for the design bench:

=================================  ===========  =================
design bench                       all (of 30)  control (of 20)
=================================  ===========  =================
top bench (tile-signoff-2)         22           17
tile bench (tile-bench-1)          28           20
tile bench, ``--seed 2``           28           20
=================================  ===========  =================

The survivors cannot be caught by a test that a correct tile passes:

* ``seed_buffers.sv`` line 52, buffer 1, outer slot 3, ``beat == 4'(h + 1)`` stuck at 1.
  The register then loads every beat of the seed, but beat 10 is the last, and the credit
  rule keeps the next load out of the buffer until its last fit has read it. The proof,
  which knows no credit rule, finds a difference, but only a sender that broke the rule
  could show it.
* ``fit_engine.sv`` lines 284 and 285, the limit 32767 of ``kink`` or the value it
  saturates to changed (32765 or 32735). ``kink`` leaves the tile only through ``chi2``,
  and every ``kink`` above 181 gives a ``chi2`` of 511. The proof ends undecided, with the
  multiplier between them.
* ``clock_gate.sv``, the clock of register 2's gate inverted (second draw). The register
  then takes a write half a cycle early, which only a fit in flight at that edge could see,
  and Engine interface leaves open which fit sees a write first.

Top survivors
~~~~~~~~~~~~~

At the top, the release run (release-1.0) caught 29 of the 30 mutants drawn over all modules
and 16 of the 20 drawn in control logic, and set one more of the general draw aside by rule.
The bench now catches four of the five survivors. The fifth, and the one set aside, cannot be
caught by a test that a correct engine passes.

Three of them sit in the tiles, which the top's cases hardly show. The reference model refuses
tiles that hold different registers, because a fit then depends on its tile, and a fit of the
cases shows only when it passes ``CHI2_MAX``. The ``tilecfg`` run therefore ends with crossings
that the bench makes itself and judges without the model. Each holds one seed of two inner and
four outer neighbors, so it gives eight fits, and with ``CHI2_MAX`` at 511, ``ISO_MAX`` at
65,535 and an empty bitmap every fit leaves as a candidate. Seeds go to the tiles in turn, so
eight such crossings visit every tile once, whatever tile comes first. When one tile holds other
values in all 23 registers, exactly one crossing of the eight must show them. The bench first
checks that each register alone changes the candidates, from either setting, so that none is
left unseen.

* ``tile_config.sv`` line 61, ``cfg_valid && selected`` inverted in the write of register 16
  (``E0``) of tile 1, and stuck at 1 in the write of register 20 (``R1``) of tile 3 (both
  control). The tile then also takes the writes of that register meant for other tiles, and
  ends with the last value written to it in any tile. The bench writes the changed values to
  one tile and then the unchanged ones to the tile before it, so the mutant tile copies the
  unchanged value and its crossing matches neither setting (``tile 1 changed alone: 0
  crossings fitted as changed, 7 as before, 1 otherwise``).
* ``clock_gate.sv`` line 9, test enable inverted at the clock gate of tile 1, seed buffer 1,
  outer slot 3 (general). The hit register then loads in every cycle, so outer slot 3 holds a
  later beat, or zero, while the seed in buffer 1 is fitted. In the cases that could only
  show through a true quadruplet of such a seed that uses outer slot 3, and none of the cases
  gave one. In the bench's crossings every fit is a candidate, and each tile fits eight seeds,
  four in each buffer, so every second round of eight crossings fails (``tile 3 changed alone:
  1 crossings fitted as changed, 6 as before, 1 otherwise``).
* ``reset_sync.sv`` line 11, ``stage2`` of ``u_reset_sync_core`` never reset (control). The
  core reset then starts at the first ``clk`` edge after ``rst_n`` falls instead of at once,
  so the stream ``ready`` outputs are still high at that edge and a word can be taken while
  ``rst_n`` is low. The port monitor used to allow three edges for the synchronizer. Because
  ``rst_n`` is asserted asynchronously, it now requires every stream ``ready`` and
  ``cand_valid`` to be low at each edge at which ``rst_n`` is low, the power-on reset aside,
  and the ``resets`` run fails on the mutant at its first core reset (``core reset edge 1:
  hit_ready 1111 strip_ready 1 cand_valid 0``).
* ``list_follower.sv`` line 124, ``size == 3'd4`` stuck at 0 in the inner follower (control).
  A full group of four list-01 doublets that no waiting middle doublet needs then leaves the
  follower's queue only once a fifth entry has arrived or the bound is reached. That can only
  happen while the follower reads the list behind the builder, and it holds the linker back
  until then without changing a result. Engine interface leaves the linker's timing free, so a
  test that every correct engine passes cannot catch it. The bench does not even meet the case.
  A counter in a scratch copy of the mutant found no such cycle in the eleven runs of the
  release bench, and the crossings that the bench now adds have list-01 groups of two.
* ``sram_256x64.sv`` line 26, address bit 5 of ``u_doublet_list_23`` inverted (general, set
  aside). Every access, by the engine or by BIST, passes the same inverted bit, so the list
  keeps each word, only at another row, and no input at the ports can show it while the memory
  is sound. Only the address that BIST reports for a defect in that memory shows it: with
  ``+sram_fault=u_doublet_list_23:200:63:0`` the ``bist_tap`` run reports address 232 and
  fails. The bench's own fault run uses ``u_doublet_list_12``, so the mutant stays set aside.

Equivalence and timing
----------------------

In CI the equivalence checker proves the last netlist of the flow equal to the RTL, with
the scan enable held at 0. Where the RTL leaves a value open (an x: a read past the end of an
array whose size is no power of two, the default of a choice that no arm takes), the top's check
lets the netlist hold any value there, since the reference of the top names such places; the
tile's reference names none and is compared at every value. The read of list 23's ten-entry
doublet queue, new in 1.2, has a proof of its own in CI (``make proofs``): both queue pointers
stay below ten from the first reset on, so the read never passes the end. The other such places
(140 defaults of choices, 112 of them in the strip loader, and the list follower's guarded read)
are not proved unreachable. The sign-off run proves the final netlists against the
synthesized ones and the RTL. A flat timing run of our own reads the final netlists and
parasitics of both levels and times the whole design in all four modes at the slow and
fast corners. It reports the read-to-tile path from the hit-table SRAM through the seed
registers to each tile's input register, and the result paths back to the centre.

Targets that the sign-off run does not measure have short scripts of their own: the
floorplan and scan targets in CI (utilization, keep-outs, pin sides, macro orientation,
chain balance within 5%, hops of at most 40 um, lockup latches, routing layers), the
SLVT share of at most 32% at each level, and the channel use of M4 and M6 against 65%
from the top's global route.

Own checks
----------

Three make targets cover what the sign-off run leaves to us on the final layout. Each prints
its figures as ``pass``, ``FAIL`` or ``info`` lines and ends with a verdict, and a missing
input, a crash or a line it can't read is a failure. ``make own-checks`` runs all three, and
their outputs go to ``build/checks/``.

=================  =============================  ==========================================  ==========================================
target             script                         reads                                       passes when
=================  =============================  ==========================================  ==========================================
``flat-timing``    ``scripts/flat_timing.tcl``    the netlist and the SS and FF parasitics    setup at the slow corner and hold at the
                                                  of each level's sign-off run, and the       fast corner are met in every mode, with
                                                  top's constraints                           all eight tile copies linked and both
                                                                                              levels' parasitics read
``ir-sum``         ``scripts/ir_sum.py``          the ``drop/VDD`` and ``drop/VSS`` items of  the tile's and the top's drops, added per
                                                  both levels' sign-off ``report.json``       rail and scaled to 1.25 times the
                                                                                              workload's power, are within the
                                                                                              specification's limit
``final-targets``  ``scripts/check_floorplan``    ``build/{tile,top}/final/*.def`` and the    SLVT share, channels, chain balance and
                   (stage ``final``)              chain files of the placement                hops meet the specification, as at the
                                                                                              placement stage
=================  =============================  ==========================================  ==========================================

The flat run links every tile copy to the tile's own netlist and reads the tile's
parasitics into each copy with ``read_spef -path``, so paths into, out of and inside
the tiles are timed as one design under the top's constraints. Each mode and corner is
a session of its own, because two corners loaded together mix their clock delays. The
run also reports, as information, the slack of the SRAM reads and of the seed, config
and result paths of each tile, and in the functional mode the insertion delay and skew
of ``clk`` over the top's flops, the tiles' flops and both together. The IR sum adds the
two worst drops although they need not lie under the same cell, which errs on the safe
side. At the final stage utilization is reported, not judged, since its target is a
floorplan figure.

The port delays of the top's constraints count from a reference register, the mean clock
arrival of the registers in the session. The top's own sign-off takes the top's registers,
whose mean arrival at the fast corner is 279.5 ps, while the flat run also counts the 27,064
tile registers, which capture no input port and sit about 17 ps earlier in the tree. Its
reference is therefore 9.8 ps earlier, and the flat run reads input hold and output setup
about 10 ps (fast) to 17 ps (slow) worse than the specification's port budgets mean, and
input setup and output hold better by as much. The flat hold of +0.8 ps from ``hit2_data[46]``
into ``u_core.table_write_data[174]`` (release-1.0) is such a reading: every delay on the
path matches the top's own run pin by pin, and timed from the top's reference register the
same flat session reads +10.6 ps, the hand-off constraints' ``-min 257.2`` +7.9 ps. The
path needs no change, and the +6.8 ps that the top's sign-off prints is its worst hold path
elsewhere (``u_mbist.byte_all[45]`` into a scan input), not this one. The flat run keeps
its reference as it is. It errs on the safe side for input hold and output setup, and on the
other side for input setup and output hold, which the top's own sign-off judges from the
right reference (worst core-input setup +81 ps from the top's reference at the slow corner,
against +99 ps in the flat session).

``make checks-selftest`` shows that each check fails on a bad copy of a real input.
A case passes only when the check fails on the item that was spoiled.

=====================  ===================================================================
case                   bad input
=====================  ===================================================================
``flat_period``        the top's constraints with the ``clk`` period cut to 600 ps, which
                       must fail setup by 500 ps or more
``flat_missing``       a tile parasitics file that does not exist
``ir_raised``          the tile's report standing in for the top, with its VDD drop at 2.3%
``ir_missing``         the same report with the VSS drop left out
``ir_other_name``      the top's own report beside a copy of the tile's that names the
                       tile of the other grade (``dtf_tile`` beside ``dtf_top_900``)
``ir_other_period``    the same, with the copy's ``clk`` period set to the other grade's
``final_slvt``         the tile's final DEF with 40% of its cells moved to SLVT
``final_chain``        the tile's chain file with its first chain cut by a tenth
``final_hop``          the tile's final DEF with one chain flop moved 45 um
=====================  ===================================================================

Revision 1.1
------------

The bench of revision 1.1 is the bench of 1.0 with the change in ``eco/bench.patch``, which make
applies to a copy in the build folder. It expects IDCODE 0x20471001, no longer counts 0x048 among
the unmapped addresses, and adds a twelfth run, ``test=dropped``, written from Engine interface
(``STATUS``, ``REVISION`` and the TAP). In order, the run:

* reads IDCODE through the TAP after ``jtag_trst_n`` and after Test-Logic-Reset, ``REVISION``
  (0x0000_0101, unchanged by a write) and ``STATUS`` after power-on;
* runs BIST from AHB with the flag clear and sees neither the flag nor a counter move;
* makes each of the nine drop counters step alone, checks that it sets ``DROPPED`` and that no
  other counter moved, clears the counter and sees the flag stay, then clears the flag. The hit
  and strip counters step by 1; ``GROUP_DROP``, ``LIST_DROP``, ``QUAD_DROP`` and ``CAND_DROP`` step
  by 2 at once, so that bit 0 of their step is clear;
* writes 0, every bit but 6, and all ones to ``STATUS``: only bit 6 of the write clears, and
  bits 0 to 5 stay;
* sweeps the offset between an AHB access and one dropped hit word (``HIT_DROP0``) or strip word
  (``STRIP_DROP``) over 24 ``clk`` cycles, for a ``STATUS`` clear, a counter clear, a ``STATUS``
  read and a counter read. Every probe starts on a falling edge of ``hclk`` that lies as far after
  a falling edge of ``clk`` as the first probe's did, so the request meets the synchronizer at one
  phase in every probe. Each sweep must change its result at exactly one offset, a
  ``STATUS`` clear must keep a step from three offsets earlier than a counter clear, and a
  ``STATUS`` read must miss one from one offset earlier than a counter read: this is the flag's
  two cycles behind the counter's one, and a step in the clear's cycle or the cycles around it;
* saturates ``HIT_DROP0`` at 65,535 and sees a further step set the flag;
* pulses ``hresetn`` alone and ``jtag_trst_n`` alone with the flag set and sees it kept, then
  takes the core reset in mid-traffic and reads ``STATUS`` as the first access after it (0).

Every run of the 1.0 bench passes on 1.1 too. On the final netlist of 1.1 the sign-off run
repeats the twelve runs (24 of 24 items, release-1.1), the shift runs through all 36 chains, BIST
runs from AHB and from the TAP with a fault named in each SRAM kind, and the four-state reset run
adds ``DROPPED`` to the control outputs that must not be unknown; it fails with the core reset
taken off the flag flop's D gate (``make eco1-gatesim-selftest``).

Weakness: the exact two-cycle timing is swept only for the hit loaders' and the strip loader's
groups. For the builders' group, the quadruplet step and the candidate buffer's step the run
checks that the flag is set after the step, not in which cycle. Their path has the same form (a
registered OR of the group, then the flag) in the RTL, and sign-off's ``equiv`` and ``rtl``
checks compare the netlist of 1.1 with that RTL, but no bench run measures their latency. In
this run those four counters step only by 2, so a step of theirs with bit 0 set is not made to
set the flag here.

Revision 2.0
------------

The 900 MHz grade runs the bench of 1.1, with every run of 1.1, at the grade's clock from its
design file. The bench makes ``clk`` with a half period of 1.111 / 2 ns on its 1 ps grid, so the
clock runs at 1.112 ns, and keeps ``hclk`` at 2.5 ns. The tile runs its own bench at 1.111 ns.

The grade's first run showed that the flag-timing sweep of ``test=dropped`` only held when
``hclk`` is exactly half of ``clk``. It started each probe on the next falling edge of ``hclk``
and counted ``clk`` cycles from there. At 800 MHz every such edge lies 0.37 ns after a falling
edge of ``clk``, but at 1.112 and 2.5 ns that phase walks from probe to probe. The two-flop
synchronizer then took the request a cycle earlier in some probes than in others, and the
``STATUS`` and counter sweeps came out 4 and 0 offsets apart where the check wants 3 and 1 (2 of
362 checks). The clocks are asynchronous, so the sweep was wrong, not the design. The corrected
sweep notes the phase of the first probe's ``hclk`` edge against the last falling edge of ``clk``
and starts every later probe on an ``hclk`` edge with exactly that phase. The phase recurs at the
common period of the two clocks (every 2.5 ns at 800 MHz, 695 ns at 900 MHz), and it is read
from the two clock ports alone, so the sweep runs unchanged on the netlists. Its offsets, its
expected differences and every other check of the bench are those of 1.1.

=============================================  ============================  ==================
sweep run                                      result                        run
=============================================  ============================  ==================
``dtf_top_eco1``, RTL, 1.25 ns                 17 of 17 bench items          sweep-1
``dtf_top_900``, RTL, 1.112 ns                 17 of 17 bench items          sweep-1
``test=dropped``, RTL, 1.3 ns                  pass                          sweep-1
flag one cycle late, 1.25 ns                   fails, 4 and 2 offsets apart  sweep-1
flag one cycle late, 1.112 ns                  fails, 4 and 2 offsets apart  sweep-1
=============================================  ============================  ==================

The third ratio and the late flag run in the simulator from ``make sweep``, which CI runs. The
late flag is a copy of the 1.1 RTL in the build folder with ``scripts/late_flag.patch`` applied,
which registers the drop steps once more before the flag. It is no design of the project.

With the sweep corrected, coverage and mutants run on the grade's own bench (run sweep-1): 30 of
30 mutants and 19 of 20 control mutants caught, 98.3% of lines and 94.8% of branches, the same
figures as 1.1's at 800 MHz with the corrected bench.

The four-state reset runs on the netlists and the RTL run at each level's ``clk`` period from
its design file too, with ``hclk``, ``tck`` and the shift runs' 100 MHz as in 1.0. The committed
reset benches hold ``clk`` at 1.25 ns, so make runs copies of them in the build folder whose clock
line takes the period from ``+period_ns`` and prints it as applied
(``scripts/reset_bench_clock.py``, which refuses a bench without that line). A run passes only if
its log states the design file's period, and a tile run at 1 ns fails on its period line (``make
GRADE=900 gatesim-selftest-tile``). Before this the grade's reset runs used the 800 MHz clock.

Revision 3.0
------------

The power-recovered part runs the benches of 1.1 and of the tile unchanged, at 1.25 ns. Its
layouts are new, so its own mutants, coverage, netlist benches, gate-level runs and flat timing are
run again on them, with the same pass marks. Two things are added for its power goals. Sign-off's
power check measures the goals. The project's own estimate (``tools/power_estimate.tcl``) judged
each idea at a saved stage first; it plays the workload's port activity, dumped from the RTL bench
by ``scripts/port_dump.sv``, through the stage's netlist. It was compared with sign-off once per
level at a final layout (run lp-levers): the tile reads 0.7% high, the top's own logic about a
quarter low, since its tiles are black boxes whose outputs it draws at random, but the top's
changes followed sign-off's to within 0.1 mW.

The flat check's hold on the stream inputs failed on the part's first top (-1.4 ps, run
lp-closure-1) and passed once the part's ECO padded hold to 14 ps (run lp-closure-2).

Revision 1.2
------------

Revision 1.2 mends six faults of the RTL of 1.1 (run repair-1). The bench of 1.1 gains one run for
each, written from Engine interface and the bank budget of Engine specification. Each of them fails
on 1.1's RTL, run alone, for the fault's reason, and passes on 1.2's: ``chained_passes`` (a link
pass that starts in the cycle after the last one ends), ``last_seed`` (the last seed written while
the dispatch reads list 12), ``short_bitmaps`` (bit 31 of a short bitmap's last word),
``in_flight`` (an AHB access caught by a core reset), ``status_pending`` (``STATUS`` between the
release of the bank and the candidate) and ``bank_budget`` (the dispatch start of a full crossing).
``list_limit`` came after the whole sign-off run of 1.2, for a mutant that it left: the list-12
builder's room computed from 130 places instead of 128. The RTL carries five new assertions
(Assertions above), and each was seen to fail on a fault planted in a scratch copy.

The top is a new layout, so its netlist benches, gate-level runs, flat timing, mutants and coverage
are run again on it, with the pass marks of 1.0. The mutant draw of 1.2 left three survivors.
``list_limit`` catches the first. The second is the inner follower's ``size == 3'd4`` held at 0,
described above under Top survivors, which changes only when the linker takes a group. The third
holds the TAP's two-edge guard on the BIST status copy at 1. The guard matters only when a
transition of the status acknowledge comes without a request, which the ports can bring about only
through a scan shift, so a test that every correct engine passes cannot catch it.

Status
------

=========================================  ==============================================
item                                       status (run)
=========================================  ==============================================
reference model and cases                  done, ``--selftest`` 0 failures
testbench, eleven runs on the RTL          pass, 16 of 16 items (release-1.0)
tile bench, the tile's design bench        pass, three runs (tile-bench-1)
assertions in the RTL                      pass in every bench run
bench on synthesized and final netlists    top pass, 22 of 22, tile pass, 6 of 6
                                           (release-1.0)
scan shift simulation                      pass, 36 chains, final netlists (release-1.0)
BIST simulation                            pass, names an injected fault (release-1.0)
four-state simulation                      pass, final netlists and RTL (release-1.0)
coverage                                   pass at both levels (release-1.0)
mutants                                    top 29 of 30 and 16 of 20, tile 28 of 30 and 20
                                           of 20 with its own bench alone (release-1.0)
equivalence in CI                          pass, both placed netlists (ci-2); 1.2's top
                                           with open values of the RTL free (r12-ci)
queue pointer proof                        pass, fails on a late wrap (r12-ci)
clean-clone sign-off and release of 1.2    pass, layouts equal to r12-closure's
                                           (release-1.2)
flat timing                                pass, +29.4 ps setup, +0.8 ps hold (release-1.0)
bench of 1.1, twelve runs                  pass, 17 of 17 items, and 24 of 24 on the
                                           netlists (release-1.1)
gate-level runs on the 1.1 netlist         pass, shift, reset with ``DROPPED``, BIST
                                           (release-1.1)
mutants and coverage of 1.1                30 of 30 and 19 of 20, 98.3% lines and 94.8%
                                           branches (release-1.1)
flat timing of 1.1                         pass, +29.4 ps setup, +0.6 ps hold (release-1.1)
bench of 1.1 with the corrected sweep      pass, 17 of 17 items, 30 of 30 and 19 of 20
                                           mutants, 98.3% lines, 94.8% branches (sweep-1)
bench of the 900 MHz grade, top            pass, 17 of 17 items, and 24 of 24 on the
                                           netlists (release-2.0)
sweep at a third ratio, late flag          pass, and fails on the late flag (sweep-1)
bench and mutants of the grade's tile      pass, 28 of 30 and 20 of 20 (release-2.0)
coverage and mutants of the grade's top    30 of 30 and 19 of 20, 98.3% lines, 94.8%
                                           branches (release-2.0)
gate-level runs on the grade's netlists    pass, shift, reset at 1.111 ns with ``DROPPED``,
                                           BIST (release-2.0)
flat timing of the grade                   pass, +5.8 ps setup, +6.8 ps hold (release-2.0)
floorplan comparison with 1.0              pass at both levels (release-2.0)
bench of the power-recovered part          pass, 17 of 17 items at the top, 24 of 24 on the
                                           netlists, tile 6 of 6 (lp-closure-2)
coverage and mutants of the part           top 30 of 30 and 19 of 20, 98.3% lines, 94.8%
                                           branches; tile 28 of 30, 20 of 20 (lp-closure-2)
gate-level runs on the part's netlists     pass, shift, reset at 1.25 ns with ``DROPPED``,
                                           BIST (lp-closure-2)
flat timing of the part                    pass, +36.9 ps setup, +4.5 ps hold (lp-closure-2);
                                           failed hold by 1.4 ps before (lp-closure-1)
power of the part                          8.239 mW a tile, 136.69 mW the engine, against
                                           8.3 and 137.0 (lp-closure-2)
bench of 1.2, twelve simulations           pass, 17 of 17 items; each run of the six
                                           faults fails on 1.1's RTL (repair-1)
bench on 1.2's netlists                    pass, 24 of 24 (r12-closure)
bank budget, four full crossings           pass, with the bench 17 of 17, 24 of 24 on the
                                           netlists, coverage and mutants as before; fails
                                           every check with each figure one cycle tighter
                                           and on 1.1's RTL (budget-1)
coverage and mutants of 1.2                98.4% lines, 95.0% branches, 29 of 30 and 19
                                           of 20 with ``list_limit`` (r12-closure)
gate-level runs on 1.2's netlists          pass, shift, reset with ``DROPPED``, BIST
                                           (r12-closure)
flat timing of 1.2                         pass, +7.5 ps setup, +5.4 ps hold (r12-closure)
floorplan, scan and SLVT scripts           pass at placement and on the final layout
channel use at global route                pass at placement (top-place-5)
=========================================  ==============================================
