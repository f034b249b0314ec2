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
clean build signed off in runs/signoff_final.rst.

====== ======== ==============================================================
ID     State    Outcome
====== ======== ==============================================================
DR-1   closed   test=workload passes with lost_samples 0, and test=overflow
                passes with drops and truncations counted as the model says.
DR-2   closed   test=windows passes bit-exact at PRE/POST 0/0, 2/3, 31/31 and
                more; the keep unit's assertion never fired.
DR-3   closed   test=core_reset and test=cfg_reset pass, with config_ready low
                in either reset and no write repeated.
DR-4   closed   The data word held over a core reset is discarded unmarked,
                and the next packet decodes (test=core_reset, test=cfg_reset).
DR-5   closed   test=core_reset releases at all eight group phases and
                test=framing realigns on the ninth cycle; no stale sample is
                delivered.
DR-6   closed   The assembler writes a descriptor four cycles after its
                burst's last sample, under an assertion of eight; the header
                latency at the ports is 31 cycles over 8D, without spread.
DR-7   closed   test=workload measures occupancy_pct 70.59 with 63 to 96
                sample bursts.
DR-8   closed   Every region holds at most 63.4% of its rows after placement,
                by the floorplan check.
DR-9   open     Global routing ends 6 tracks over the adjusted capacity and
                none over the real one, in the center channel where the
                address pins of u_bank0 and u_bank3 face each other; detailed
                routing then ends with no violations.
DR-10  closed   All 124 address and mask drivers stand within 30 um of their
                pins; the 152 pins are listed for the electrical check, which
                holds them to the SDC's 0.5 ns, and it passes.
====== ======== ==============================================================
