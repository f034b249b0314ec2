.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==========================
Gubbio-ZSU Design Review
==========================

1 Scope
=======

The implementation plan was reviewed before design work by readers who had
only the requirements and the plan. Each finding below was shown with a
failing case, and the plan and this project's Design Specification carry
the fix. The last column names the bench run, assertion or layout run that
covers the finding. Bench runs are named by their plusargs (for example
``test=workload``) and layout runs by their record in runs/.

2 Findings
==========

The findings, their fixes and their coverage are listed below.

+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID   | Severity | Failing case                         | Fix                                | Covered by                         |
+======+==========+======================================+====================================+====================================+
| DR-1 | high     | 23 channels reach 96 samples in one  | Two pending descriptors per        | test=workload (episode of 23       |
|      |          | bin. With one pending descriptor per | channel, written oldest first. A   | synchronized 96-sample closes,     |
|      |          | channel, continuation bursts are     | channel opens while one is         | lost_samples 0); test=overflow     |
|      |          | dropped although banks, queue and    | pending. Design Specification 8.3. | with all 32 channels.              |
|      |          | link have room.                      |                                    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-2 | high     | PRE 2, POST 3, one 400-count hit.    | The tracker works at the ring read | test=windows, bit-exact against    |
|      |          | Freezing on current ages lets the    | and is frozen by the sample's own  | the model at PRE = POST = 0 and at |
|      |          | baseline follow the pulse's leading  | keep flag. The ring stores samples | 2 and 3; assertion in the keep     |
|      |          | samples, and the halo is stored low. | before baseline subtraction.       | unit that a kept sample leaves its |
|      |          |                                      | Design Specification 7.            | baseline unchanged.                |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-3 | high     | A one-cycle core reset clears the    | Link pointers, synchronizers,      | test=core_reset and test=cfg_reset |
|      |          | FIFO read side only, and old words   | receiver, parser and config_ready  | (one-cycle and long pulses,        |
|      |          | are executed again. config_ready     | reset by either reset through a    | config_ready low during either     |
|      |          | stays high into the reset.           | synchronizer in each domain.       | reset, no repeated write).         |
|      |          |                                      | Design Specification 2.2.          |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-4 | high     | A write header is accepted, the core | First words carry a 17th FIFO bit, | test=cfg_reset and test=core_reset |
|      |          | resets, and the data word is parsed  | and the parser discards words      | in mid-packet, checking the next   |
|      |          | as a header.                         | until a marked one. Design         | packet and the absence of any      |
|      |          |                                      | Specification 10.2.                | spurious write or response.        |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-5 | medium   | Reset released in mid-bin, or a      | An aligned flag and a valid bit    | test=core_reset (release at every  |
|      |          | misplaced adc_first, maps samples to | per lane in every ring word, plus  | group phase) and test=framing.     |
|      |          | the wrong channels and delivers      | the freshness rule. Design         |                                    |
|      |          | stale ring slots.                    | Specification 3.2, 5.3.            |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-6 | medium   | Keep seen to fall one bin late puts  | The next sample's keep flag is     | Assertion in the assembler (u_desc |
|      |          | the descriptor 9 to 12 cycles after  | formed in the same slot, with      | write within eight cycles);        |
|      |          | the last sample.                     | D = PRE + 2. Design Specification  | test=latency header latency.       |
|      |          |                                      | 6.3.                               |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-7 | medium   | 30-sample bursts at 71% occupancy    | The throughput ceiling is stated,  | test=workload (occupancy_pct at    |
|      |          | exceed the link's ceiling with       | and the workload uses 63 to 96     | least 70, lost_samples 0).         |
|      |          | correct RTL.                         | sample bursts. Design              |                                    |
|      |          |                                      | Specification 9.3.                 |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-8 | high     | The southwest region was planned at  | A region table with every region   | Floorplan check script and the     |
|      |          | 82% and the assembler slot at 174%.  | at 65% or less.                    | first placement's density map in   |
|      |          |                                      |                                    | runs/.                             |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-9 | high     | About 245 through wires cross the    | A track budget per band of the     | First global route: overflow and   |
|      |          | center channel against about 290     | center channel, and the raw bus    | congestion map in runs/.           |
|      |          | usable tracks, before its own logic. | split across the side channels.    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-10| medium   | SRAM address and mask pins allow     | A large driver within about 30 um  | The sign-off electrical check, and |
|      |          | 40 ps of slew, which no cell meets   | of each pin; pins that still miss  | the pins listed under              |
|      |          | from 68 to 97 um away.               | are listed with their reason.      | [[timing.macro_pin]].              |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+

3 Status
========

The outcome of each covering run is listed below. Bench figures are those
of the sign-off command's bench check, and layout figures those of the
clean build of commit 3959532 signed off in runs/signoff_review.rst.

====== ======== ==============================================================
ID     State    Outcome
====== ======== ==============================================================
DR-1   closed   test=workload passes with lost_samples 0, and test=overflow
                passes with drops and truncations counted as the model says.
DR-2   closed   test=windows passes bit-exact at PRE/POST 0/0, 2/3, 31/31 and
                more; the keep unit's assertion never fired.
DR-3   closed   The link was changed by CR-1 (Section 5): a core reset no
                longer clears either FIFO pointer, so the FIFO words survive
                it, and a configuration reset clears both. test=core_reset
                and test=cfg_reset pass with no word repeated.
DR-4   closed   The data word held over a core reset is discarded unmarked,
                and the next packet decodes (test=core_reset, test=cfg_reset).
DR-5   closed   test=core_reset releases at all eight group phases and
                test=framing realigns on the ninth cycle; no stale sample is
                delivered.
DR-6   closed   The assembler writes a descriptor four cycles after its
                burst's last sample, under an assertion of eight that now
                covers truncated bursts too (SR-6); the header latency at the
                ports is 31 cycles over 8D for truncated and untruncated
                bursts alike.
DR-7   closed   test=workload measures occupancy_pct 70.59 with 63 to 96
                sample bursts.
DR-8   closed   Every region holds at most 64.5% of its rows after placement,
                by the floorplan check.
DR-9   closed   Global routing ends with no overflow, with pins four tracks
                apart and met1 keeping back 2 of its 20 tracks
                (runs/global_route_fourth.rst); detailed routing ends with
                no violations.
DR-10  closed   All 124 address and mask drivers stand within 30 um of their
                pins; the 152 pins are listed for the electrical check, which
                holds them to the SDC's 0.5 ns, and it passes.
====== ======== ==============================================================

4 Second Review
===============

A second reading of the plan against the requirements gave six more
cases, each worked through the plan and the specification without a
simulation. Each was then given a directed test, an assertion or a
structural check, and run on the design. Three held for the design as it
stood and were fixed at their cause. Three were already handled by the
specification's rules, and their tests pass on the design unchanged.

+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID   | Severity | Failing case                         | Fix or reason for none             | Covered by                         |
+======+==========+======================================+====================================+====================================+
| SR-1 | high     | cfg_rst_n falls just before a        | Fixed. The core side takes the     | Reset crossing check (fails with   |
|      |          | core_clk edge while the parser       | link reset only through a          | 55 parser and FIFO registers on    |
|      |          | drives a write to 0x015. The link    | synchronizer and clears at the     | the previous RTL, passes now);     |
|      |          | reset clears the parser's flops at   | clock edge. Parser actions pass    | test=cfg_reset (176 resets at 16   |
|      |          | slightly different times, so a       | two bus stages, so a stale word    | phases around writes); parser      |
|      |          | register is written partly or at the | read before the clear never acts.  | assertions. Design Specification   |
|      |          | wrong address.                       |                                    | 2.2, 10.2.                         |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-2 | medium   | Unwritten ring slots hold arbitrary  | None needed. The tracker follows   | test=windows (a run that starts on |
|      |          | data. If the tracker followed them,  | only usable samples (valid, fresh  | ring rows left from before a core  |
|      |          | the baseline would settle low, every | and enabled), and an invalid slot  | reset, and adc_valid gaps inside   |
|      |          | sample would be kept, and the        | inside a halo leaves it as it is.  | open halos), bit-exact against the |
|      |          | baseline would freeze.               | Design Specification 7.            | model.                             |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-3 | medium   | A core reset between a write header  | None needed. The receiver's packet | test=core_reset (reset 0 to 16     |
|      |          | and its data word. If the receiver   | tracker takes cfg_rst_n alone, so  | cycles after header 0x4010, then   |
|      |          | lost the packet boundary, data word  | 0x4020 stays unmarked and is       | 0x4020; nothing is written and the |
|      |          | 0x4020 would be taken as a write to  | discarded. Design Specification    | next packet executes).             |
|      |          | 0x020.                               | 2.2.                               |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-4 | high     | PRE 4 to 20 with CTRL[0] low for     | Fixed. The internal run enable     | test=config (eight bin phases, two |
|      |          | four cycles. The active PRE loaded   | rises no earlier than 32 cycles    | offsets, no repeated sample,       |
|      |          | at the rise while slots of the old   | after its fall, and the settings   | STATUS[1] low for 32 cycles).      |
|      |          | run were still in flight, so the     | load only then. Design             |                                    |
|      |          | ring delay moved under open bursts.  | Specification 10.4.                |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-5 | medium   | After a framing error and            | None needed. Realignment starts a  | test=framing (error in group 5,    |
|      |          | realignment, skipped ring slots keep | run period, and the freshness      | refused adc_first eight cycles     |
|      |          | valid bits from 64 bins earlier.     | count kept outside the ring marks  | later, then a hit on channel 20;   |
|      |          |                                      | every older slot stale. Design     | no stale sample).                  |
|      |          |                                      | Specification 5.3.                 |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-6 | high     | A burst whose next sample is         | Fixed. The keep unit predicts the  | Assertion in the descriptor        |
|      |          | invalid, stale or after run enable   | next read's usability from a line  | arbiter, now over truncated        |
|      |          | falls closed one bin late, so its    | of slot valid flags, the freshness | bursts too; assertion in the keep  |
|      |          | descriptor missed the eight-cycle    | count and the enabled flags ahead, | unit on each prediction;           |
|      |          | limit. A full region had the same    | and the region is tested at the    | test=latency (truncated and        |
|      |          | effect.                              | third sample of a word. Design     | untruncated bursts at the same     |
|      |          |                                      | Specification 6.4, 8.1.            | latency).                          |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+

One weakness was found by reasoning while these cases were fixed, and it
stays open. config_ready is cleared asynchronously when a core reset is
asserted, as the port rule requires. If that happens in the cfg_clk cycle
in which the decoder offers a word, the decoder and the receiver's packet
tracker can disagree on whether the word was taken. The integration notes
ask for core_rst_n to be asserted while the configuration stream is idle.
No test shows this case, because a simulation without delays cannot.

5 Closure Review
================

A review of the signed-off block gave the cases below, each worked
through the design with its failing case. CR-1 changed the
specification, the RTL, the model and the bench, CR-2 and CR-3 the
verification, and CR-4 the constraints.

+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID   | Severity | Failing case                         | Fix or reason for none             | Covered by                         |
+======+==========+======================================+====================================+====================================+
| CR-1 | high     | The decoder offers 0x4010 with       | Fixed. The cfg_clk side takes      | Reset crossing check (fails with   |
|      |          | config_ready high, and core_rst_n    | cfg_rst_n alone, so config_ready   | 277 offenders on the RTL of        |
|      |          | falls within 10 ns of a cfg_clk      | follows FIFO room and changes only | 29cbe51, passes now; bad case      |
|      |          | edge. config_ready, cleared at once, | at cfg_clk edges. A core reset     | reset_crossing_ready.tcl fails);   |
|      |          | falls at the port; the decoder       | reaches the link side only through | test=core_reset and                |
|      |          | counts the word as sent, the         | a synchronizer (core hold), the    | test=cfg_reset, whose decoder      |
|      |          | receiver does not, and the data word | FIFO words survive it, and a link  | samples config_ready through its   |
|      |          | 0x4020 is taken as a command.        | output enable blocks stale bus     | 10 ns budget and counts the words  |
|      |          |                                      | cycles. Design Specification 2.2,  | taken against the block's (fails   |
|      |          |                                      | 10.2, 12; Interface Specification  | on 29cbe51: 4,597 against 4,585).  |
|      |          |                                      | 3 to 5.                            |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| CR-2 | medium   | A mutant that drops the neighbour    | None in the design. The sign-off   | tests/cases/flat_select.v          |
|      |          | term of the keep flag is never       | command's flattened reading turns  | (``make flat-select-case``: the    |
|      |          | drawn, since the mutant flow leaves  | the store into stored_keep into a  | written form passes, the flattened |
|      |          | zsu_keep out.                        | part-select read at a negative     | one fails); ``make keep-mutants``  |
|      |          |                                      | offset, which its simulator places | draws 20 mutants in zsu_keep and   |
|      |          |                                      | at offset zero. The entry's reason | runs the bench as written on each  |
|      |          |                                      | starts with 'tool:'.               | (runs/mutants_keep.rst).           |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| CR-3 | medium   | Four mutants of the whole design     | None in the design. One is now     | Section 5.2; runs/bench_exact.rst, |
|      |          | survive the bench.                   | caught; for the others no port can | Section 3.                         |
|      |          |                                      | see the change in any reset case.  |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| CR-4 | medium   | Every sign-off mode holds scan_en by | Fixed. Capture mode leaves scan_en | Sign-off timing in capture mode    |
|      |          | case analysis, so the scan-enable    | free, timed against its 10 ns      | (runs/scan_enable_timing.rst).     |
|      |          | tree to about 13,800 SE pins, the    | budget of the 40 ns test clock     |                                    |
|      |          | clock gates' SCE pins and the SRAM   | against core_clk, so the shift     |                                    |
|      |          | deselect are timed nowhere.          | paths are timed at 40 ns too.      |                                    |
|      |          |                                      | test_mode stays held by case       |                                    |
|      |          |                                      | analysis. Design Specification     |                                    |
|      |          |                                      | 2.3.                               |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+

5.1 Review of the Link Change
-----------------------------

Before the RTL of CR-1 was changed, a reviewer who had only the
requirements and the changed sections of the specifications worked
cases through them. The findings and what followed are listed below.

==== ========== ============================================ ==============================================
No.  Severity   Failing case                                 Outcome
==== ========== ============================================ ==============================================
1    fault      A read response waits for the packer with    The response wait is cleared by the core hold
                out_ready low, and a configuration reset     only, never by the link clear, so a read after
                clears the parser, which forgets the read.   the reset still waits for the response. Stated
                A second read then overwrites the response.  in Section 2.2 of the specification.
2    ambiguity  The read pointer and the write pointer       Section 2.2 gives the clear of every link
                synchronizer are listed as cleared by the    flip-flop: the read pointer takes only the link
                core hold; clearing either replays words.    clear, the synchronizers neither.
3    fault      A release inside the first stage's recovery  The bounds now read "second edge (third at
                window leaves reset at the third edge, not   most)", and ADC inputs are taken from the third
                the second, against the stated bound.        edge (fourth at most).
4    fault      core_clk stopped, cfg_rst_n pulses:          config_ready is stated to follow the link-up
                config_ready waits for core_clk, against     flag as well, and the eight-cycle bound holds
                "depends only on the room" and the           while core_clk runs.
                eight-cycle bound.
5    ambiguity  A word taken at the first edge after         Stated: such a word may still execute, whole.
                cfg_rst_n falls can still reach the
                registers.
6    fault      The read pointer can step every core         The read pointer's Gray bound is now
                period, and its 12.5 ns bound lets two steps set_max_delay 10 ns; the FIFO words' 12.5 ns
                share a capture window.                      bound is stated in Section 12.
7    ambiguity  A response on out_data with out_ready low    A response counts as sent once out_valid and
                at a core reset: sent or lost?               out_ready were both high at an edge.
8    editorial  A section reference in the integration       None: it names that document's own Section 5.
                notes reads as ambiguous.
==== ========== ============================================ ==============================================

The reviewer also worked through, and found holding, a core reset pulse
between edges with a word taken, a pulse across an edge, a long core
reset with the stream running, a reset while a response waits, both
resets overlapping in each order, a 10 ns cfg_rst_n pulse between edges,
the config_ready rise with every synchronizer one edge late (eighth
edge, no edge to spare) and core_clk stopped at the fall.

5.2 Surviving Mutants
---------------------

The mutants of the whole design that survived the bench before this
review, and their outcome, are listed below. A reset of a register that
is rewritten before any port can read it cannot be seen. Each argument is
worked edge by edge in runs/bench_exact.rst, Section 3.

================================== ===========================================================
Mutant                             Outcome
================================== ===========================================================
tail stage 1 valid_1 never reset   Caught. In test_mode a core reset pulse with no core_clk
                                   edge inside leaves a stale valid flag, and the keep unit
                                   then counts a hit against the reset threshold
                                   (test=latency).
parser reg_addr under a link clear No longer drawn: the parser was rebuilt for CR-1 and has
                                   no such clear.
act_zero_stage never reset         Survives. Its product multiplies a previous input held at
                                   zero until slots captured after the next run enable rise,
                                   which reloads the copy first.
bank_wr_en never reset             Survives. The extra write lands at an address that the
                                   first burst after the reset writes again before its
                                   descriptor is queued and the word read.
u_ring0 write select stuck active  Survives. The extra writes hit address 0 inside a reset,
                                   which the slot line writes again right after the release;
                                   otherwise only scan_en differs, and the bench holds it low.
================================== ===========================================================

The keep unit is left out of the sign-off command's draw (CR-2), and its
own mutant check catches the share given in runs/mutants_keep.rst.

6 Release Reviews
=================

Release 1.1 was read against the requirements after it was signed off,
and the plan for releases 1.2 and 1.3 (spare cells and a revision number
in new base layers, then a change in metal only) was read once against
the requirements and the design before work began. Neither reading ran a
flow. Their findings are listed below with the run of release 1.2 or 1.3
that covers each. Results are those of the clean builds in
runs/release_1_2.rst and runs/release_1_3.rst.

+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID   | Severity | Failing case                         | Fix                                | Covered by                         |
+======+==========+======================================+====================================+====================================+
| RR-5 | low      | The layout holds no spare cells, so  | 48 spare groups and a REVISION     | Floorplan check on the placed and  |
|      |          | a late logic change needs every      | register of tie cells in new base  | routed block (groups and ties by   |
|      |          | layer.                               | layers (Design Specification 19);  | name, reach, access); test=config  |
|      |          |                                      | a metal-only change follows in     | reads REVISION at RTL and gate     |
|      |          |                                      | release 1.3.                       | level.                             |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-6 | medium   | Tree-stage and global-route hold     | The margin table flow/hold_margins | make closure-margins on the 1.2    |
|      |          | margins of 0.05 ns lie under the     | .tsv states its population (hold   | build (each margin against the     |
|      |          | measured movement to sign-off.       | endpoints with sign-off slack      | movement measured there, and no    |
|      |          |                                      | under 0.25 ns, every mode, both    | endpoint that met its margin       |
|      |          |                                      | corners); the flow reads 0.11,     | failing); bad table                |
|      |          |                                      | 0.13 and 0.07 ns from it.          | tests/cases/hold_margins_under.tsv |
|      |          |                                      |                                    | fails.                             |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-7 | low      | 90 um clock leaves raised core_clk   | Kept, read with RR-6.              | Clock figures and hold slack of    |
|      |          | skew and cut hold at ff to 0.047 ns. |                                    | the 1.2 sign-off.                  |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| LR-2 | medium   | The sign-off command draws no mutant | The keep unit stores each group's  | Sign-off mutants check: mutants    |
|      |          | inside zsu_keep (tool reading of a   | flags by mask and shift; the       | drawn inside zsu_keep; the own     |
|      |          | part-select store).                  | 'tool:' entry and its stand-in go. | stand-in and its case removed.     |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ER-1 | high     | Synthesis keeps only the clock gates | Every spare cell, revision tie and | Floorplan check, placed and routed |
|      |          | by name; tie repair and buffer       | tie net kept dont_touch from       | (spare groups, revision ties).     |
|      |          | removal take the spares and ties.    | synthesis on; spares placed after  |                                    |
|      |          |                                      | the scan swap.                     |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ER-2 | high     | A spare flip-flop with a tied clock  | Each group's flip-flops behind a   | Scan shift check on the routed     |
|      |          | stops scan stitching or leaves an    | zsu_clock_gate with its enable     | block; sign-off constrained and    |
|      |          | unconstrained endpoint.              | tied low and scan_en on SCE, on    | slack checks; the [frozen]         |
|      |          |                                      | the chains.                        | clock_tree item of release 1.3.    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ER-3 | high     | The routed block's repair round      | A separate ECO stage after the     | [frozen] figures of release 1.3;   |
|      |          | would remove fill, resize and add    | final fill, for release 1.3        | the stage's own checks (make       |
|      |          | cells in a metal-only change.        | (flow/metal.mk).                   | eco-final, eco-check, eco-cases).  |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ER-4 | medium   | Tie and spare outputs lie on li1 and | Revision layers named in Design    | Floorplan check lists the free     |
|      |          | have no contact; base_layers         | Specification 19.5; met1 and met2  | outputs and the GDS access check   |
|      |          | compares cells and fill only.        | kept clear over every free output; | finds them clear (bad case fails); |
|      |          |                                      | own layer comparison.              | make layer-check (bad cases fail). |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ER-5 | medium   | Power and area bars leave no room    | Spare flip-flops gated; each share | Power and area shares in           |
|      |          | for free-running spare flip-flops,   | of area stated apart.              | runs/release_1_2.rst.              |
|      |          | RR-6's hold cells or the decode.     |                                    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+

The outcome of each covering run on the release 1.2 build, and on the
release 1.3 build where the row names it, is listed below.

====== ======== ==============================================================
ID     State    Outcome
====== ======== ==============================================================
RR-5   closed   48 groups of 14 cells and 16 revision ties counted by name on
                the placed and routed block; every cell within 139.7 um of a
                group; REVISION reads 0x0102 in test=config at RTL and gate
                level. Release 1.3 used 38 spare cells and one revision tie
                in metal alone, and reads 0x0103.
RR-6   closed   The margin table gives 0.11, 0.13 and 0.07 ns from release
                1.1's movement over its stated population; on the 1.2 build
                the movement was 0.085, 0.071 and 0.038 ns, and no endpoint
                that met its margin failed. The review's 0.046 and 0.068 ns
                were release 1.0's figures.
RR-7   closed   Hold at ff +0.097 ns, core_clk skew 0.508 ns, port skew
                0.309 ns (bar 0.5 ns); nothing fails.
LR-2   closed   The sign-off command draws mutants inside zsu_keep; the one
                survivor there (read_hit without its reset) is caught by a
                new case of test=latency. The 'tool:' entry, make
                keep-mutants and the flattened-store case are gone.
ER-1   closed   No spare cell, tie or tie net lost or resized through any
                step (floorplan check on the placed and routed block).
ER-2   closed   Scan shift passes through the 96 spare flip-flops; sign-off
                constrained and slack pass with the spare gates taken as open
                by case analysis. Release 1.3's [frozen] clock_tree item:
                0 changes.
ER-3   closed   Release 1.3 made by its own stage on 1.2's final database:
                no filler removed, no fill laid, no repair run; [frozen]
                cells_added, cells_removed, cells_moved and cells_resized 0,
                nets_rerouted 67; the stage stops on a cell added, a
                net with two drivers or none, an open spare input, a router
                or antenna violation, or a slew, setup or hold miss on the
                changed nets (eco-cases shows two of these stops).
ER-4   closed   Revision layers named; met1 and met2 clear over all 496 free
                outputs in the GDS (bad case fails); make layer-check passes
                on unchanged and metal-only edits and fails on li1, placement
                and cell edits. On release 1.3 the layer check passes
                against 1.2's GDS: the new contacts reach the li1 outputs
                through the kept access, li1's merged geometry unchanged.
ER-5   open     Power 52.33 mW, within 53.0 mW (spares 0.10 mW). Cell area
                676,822 um² against 675,000 um², missed by 1,822 um², shares
                in runs/release_1_2.rst.
====== ======== ==============================================================

7 Findings of Releases 1.2 and 1.3
==================================

Releases 1.2 and 1.3 were read against their records before the base
layers of release 2.0 were laid out. The findings below are covered by
runs on the release 2.0 base, which holds release 1.3's function in the
RTL and reads REVISION 0x0200. Results are those of the clean build in
runs/release_2_0_base.rst.

+-------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID    | Severity | Failing case                         | Fix                                | Covered by                         |
+=======+==========+======================================+====================================+====================================+
| RR-8  | medium   | Setup slack at sign-off fell from    | Cause: a hold cell on the out_ready| Sign-off slack check of the base;  |
|       |          | +0.889 ns (1.1) to +0.318 ns (1.2),  | input net, ahead of all 32 out_data| runs/setup_slack.rst (paths of 1.1 |
|       |          | worst paths at the packer's output   | paths. Hold repair now keeps       | and 1.2, trials at global route).  |
|       |          | register; cause not isolated.        | 0.80 ns of setup slack.            |                                    |
+-------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-9  | medium   | The bench and model rely on          | Design Specification Section 20    | The bench runs that hold each row  |
|       |          | latencies that the specification     | states every latency that the bench| exactly (Section 20 names them by  |
|       |          | does not state.                      | holds exactly.                     | row; measured at TAIL_STAGES 1-3). |
+-------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-10 | low      | CI takes 50 minutes against 20; the  | The bench has one initial block a  | CI on a clean clone, empty HOME,   |
|       |          | bench 111 s against 40 s; placement  | run, so that the simulator compiles| and the bench check's times        |
|       |          | spends 13 minutes on the spare       | each run's sequence on its own;    | (runs/release_2_0_base.rst); each  |
|       |          | groups' search.                      | placement reads the spare places   | run timed alone and profiled.      |
|       |          |                                      | from a table (make spare-sites).   |                                    |
+-------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-11 | low      | Only one spare group within 150 um   | A 49th group at the centre of the  | Floorplan check, placed and routed |
|       |          | of the register block, used up by    | register block's cells.            | (register block groups); bad case  |
|       |          | release 1.3.                         |                                    | tests/cases/spares_register_far    |
|       |          |                                      |                                    | .tcl fails.                        |
+-------+----------+--------------------------------------+------------------------------------+------------------------------------+
| RR-12 | low      | The README shows release 1.1's       | make pictures-commit draws the     | runs/route_final.png and           |
|       |          | routed block.                        | base's routed block and spare map. | doc/spare_map.png of the base.     |
+-------+----------+--------------------------------------+------------------------------------+------------------------------------+

The outcome of each covering run on the base of release 2.0 is listed
below.

====== ======== ==============================================================
ID     State    Outcome
====== ======== ==============================================================
RR-8   closed   Setup slack at sign-off +0.900 ns (func, ss), with the tail
                filter's multiply as the worst path again; out_data from
                out_ready +1.552 ns, with no hold cell on out_ready. Hold
                at ff +0.075 ns.
RR-9   closed   Design Specification, Section 20, states the latencies of
                the raw bus, the descriptors, the output stream and the
                counters (9 + 5 x TAIL_STAGES from a slot's capture to
                DROPPED and TRUNCATED), each with the bench run that holds
                it; the bench passes at RTL and on both netlists.
RR-10  open     CI passed in 12 minutes against 50 (function checks 498 s
                against 1,593 s, placement 50 s against 805 s). The
                sign-off command's bench check took 293 s with its compile
                (about 21 minutes at release 1.3). The twelve runs still
                take 78 to 110 s against 40 s: backpressure and framing
                hold 89% of the cycles, and the model takes 0.2% of the
                framing run, so the bench's run time stays open.
RR-11  closed   49 groups; two within 150 um of the register block's
                centre on the routed block (4.3 and 6.9 um), every cell
                within 138.8 um of a group; the bad case fails.
RR-12  closed   runs/route_final.png and doc/spare_map.png show the base's
                routed block.
====== ======== ==============================================================

8 Findings of the 100 MHz Grade's Plan
======================================

The plan of the 100 MHz grade (Design Specification, Section 21) was read
once against the requirements and the design before its RTL and layout
changes were made. The findings below are covered by the runs named in
the last column.

+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID   | Severity | Failing case                         | Fix                                | Covered by                         |
+======+==========+======================================+====================================+====================================+
| SR-1 | high     | The planned channel gate enable of   | Each gate of zsu_packer opens on   | The sign-off command's gatesim on  |
|      |          | zsu_packer drops the reset term:     | (burst_active and the match of     | the synthesized and the final      |
|      |          | from all ones with reset held from   | burst_channel) or ~rst_n, as every | netlist, from three random starts  |
|      |          | time zero the pointers keep 0x7F and | gate keeps.                        | and from all ones.                 |
|      |          | the first burst reads word 63 of     |                                    |                                    |
|      |          | bank 0.                              |                                    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-2 | medium   | A configuration that sets            | signoff/gubbio_zsu_100.toml sets   | The sdc, constrained and goals     |
|      |          | core_period in func alone times      | core_period 10.0 in every mode and | checks of both configurations on   |
|      |          | capture and shift's crossing bounds  | gives the scan ports the 2.5 ns    | one build; CI reads the grade's    |
|      |          | at 12.5 ns, and a scan-port budget   | that the constraints set at that   | configuration (lock, design).      |
|      |          | that differs from the SDC's fails    | period.                            |                                    |
|      |          | sdc.                                 |                                    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-3 | high     | The head mask must load the push's   | head_mask loads push_valid when    | make arbiter-check: the assertion  |
|      |          | mask when the head advances onto the | the next head is the entry that    | (tb/zsu_desc_arbiter_check.sv) in a|
|      |          | entry that a push writes at the same | the push writes.                   | unit test that reaches the hazard  |
|      |          | edge.                                |                                    | about 490 times a seed; it fails on|
|      |          |                                      |                                    | a copy without the fix.            |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-4 | medium   | The 0.25 ns target between global    | The margin table holds a setup row | Sign-off slack check on the first  |
|      |          | route and sign-off is an accuracy    | for each repair, written from the  | layouts at 10 ns; the stage margin |
|      |          | target; the trial's 0.142 ns         | measured movement to sign-off like | check of make signoff on the       |
|      |          | movement came from the flow's own    | the hold rows.                     | release build.                     |
|      |          | extraction.                          |                                    |                                    |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+
| SR-5 | medium   | Hold repair eats the port budgets,   | Every hold step keeps              | The port path table (make          |
|      |          | and the routed round repaired hold   | HOLD_REPAIR_SETUP_MARGIN of setup  | closure-ports) of the release      |
|      |          | inside its setup step with no setup  | slack, and the hold step inside a  | build, with the hold cells and the |
|      |          | guard.                               | setup repair pads nothing.         | slacks of each port path.          |
+------+----------+--------------------------------------+------------------------------------+------------------------------------+

The lesser findings were taken as follows. The pole and zero products of
the tail stage are joined in carry-save form in cycle 1, so cycle 3 holds
one carry-propagate adder and no more. Section 21.3 of the Design
Specification states what the port paths lose to the tree's on-chip
variation. The grade's clock pin slew is the sign-off clocks check of
signoff/gubbio_zsu_100.toml on the grade's own tree.

The outcome of each covering run on release 2.0 (runs/release_2_0.rst)
is listed below.

====== ======== ==============================================================
ID     State    Outcome
====== ======== ==============================================================
SR-1   closed   The sign-off command's gatesim passed every run on the
                synthesized and the final netlist, from three random starts
                and from all ones, in both configurations.
SR-2   closed   sdc, constrained and goals passed in both configurations on
                the one build, period_ns 10 at the grade; CI reads the
                grade's configuration and design file.
SR-3   closed,  The assertion could not stand among design.json's bench
       moved    files: the sign-off command's design check refuses a bench
                that reaches inside the design (bench/inside), and a bind
                into zsu_desc_arbiter does. It runs in make arbiter-check, in
                CI and make signoff, which reaches the hazard 495 times with
                seed 1 and fails on a copy whose head mask ignores it. On the
                real design every locked bench run reaches the hazard, 1 to
                16 times (counted in a build that was not kept).
SR-4   open     The slack check ran on the first layouts at 10 ns (setup
                +0.350 ns and a removal miss of 0.570 ns, then +0.300 and
                +0.049 ns with the link synchronizer's delay cells). The
                margin table takes its setup rows from the measured movement.
                On the release build five rows cover their movement; the
                tree's hold row, 0.11 ns, is under the 0.213 ns that an ADC
                port register moves (signoff/pending). Global route reads
                0.156 ns (ss) and 0.248 ns (ff) from sign-off at 100 MHz.
SR-5   closed   Every hold step keeps 0.80 ns of setup slack, and the
                router's hold step inside a setup repair pads nothing. The
                port path table of the release build gives raw_in_data
                +0.884 ns of setup at 10 ns with 66 hold cells on 58 bits,
                out_ready +0.958 ns with one, raw_in_valid +1.339 ns with one
                (runs/release_2_0.rst).
====== ======== ==============================================================
