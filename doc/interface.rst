.. ===========================================================================
.. interface.rst : Gubbio-ZSU ports and registers
.. ===========================================================================

==================================
Gubbio-ZSU Interface Specification
==================================

1 Ports
=======

The ports of ``gubbio_zsu`` are listed below, grouped by interface. Budgets
apply in func mode and count from the mean clock arrival at the port
registers. Every port is driven by sky130_fd_sc_hd__buf_4 and loaded with
20 fF.

================================ === ===== ========= ==================================
Port                             Dir Edge  Clock     Function
================================ === ===== ========= ==================================
adc_data[39:0]                   in  south core_clk  four samples, lane j in 10j+9:10j
adc_valid                        in  south core_clk  samples present this cycle
adc_first                        in  south core_clk  group 0 of a time bin
raw_in_data[63:0]                in  south core_clk  raw-mode bus from the link block
raw_in_valid                     in  south core_clk  raw word present
out_data[31:0]                   out north core_clk  output stream word
out_valid                        out north core_clk  word present
out_ready                        in  north core_clk  link block accepts the word
raw_out_data[63:0]               out north core_clk  raw bus, two cycles after input
raw_out_valid                    out north core_clk  raw word present
config_data[15:0]                in  west  cfg_clk   configuration stream word
config_valid                     in  west  cfg_clk   word present
config_ready                     out west  cfg_clk   block accepts the word
core_clk                         in  south           80 MHz core clock
core_rst_n                       in  south           core reset, active low, asynchronous
cfg_clk                          in  west            40 MHz configuration clock
cfg_rst_n                        in  west            configuration reset, active low
scan_in[15:0]                    in  west  both      scan chain inputs, chain 15 cfg_clk
scan_out[15:0]                   out west  both      scan chain outputs
scan_en                          in  west            scan shift enable
test_mode                        in  west            test mode, bypasses reset synchronizers
================================ === ===== ========= ==================================

The port budgets are listed below.

============================= ================= ===================
Ports                         Input delay       Output delay
============================= ================= ===================
adc_*                         5.0 ns
raw_in_*                      6.25 ns
out_ready                     5.6 ns
out_data, out_valid                             5.6 ns
raw_out_*                                       6.25 ns
config_*                      10 ns (cfg_clk)   10 ns (cfg_clk)
all ports, capture and shift  10 ns of 40 ns    10 ns of 40 ns
============================= ================= ===================

2 Registers
===========

2.1 Access
----------

Registers are 16 bits wide and addressed by 12 bits. A write packet sets
the register from its data word. A read packet returns the register in a
read response word on the output stream (Section 9.2 of the Design
Specification). Bits that the table does not name read as zero and ignore
writes. An address that the table does not name reads as zero and ignores
writes.

2.2 Global registers
--------------------

The global registers are listed below.

======= ========== ===== ========= ======================================================
Address Name       Bits  Reset     Function
======= ========== ===== ========= ======================================================
0x000   CTRL       [0]   0         run enable
0x001   PRE        [4:0] 0         pre-sample window in bins, 0 to 31
0x002   POST       [4:0] 0         post-sample window in bins, 0 to 31
0x003   SHIFT      [3:0] 4         baseline tracker shift, 0 to 15
0x004   STATUS     [1:0] 0         read only: [0] aligned, [1] active run enable
0x005   PARAMS     [1:0] TAIL      read only: TAIL_STAGES
0x008   ZERO0      [9:0] 0         tail stage 0 zero coefficient, 1/1024 units
0x009   POLE0      [9:0] 0         tail stage 0 pole coefficient, 1/1024 units
0x00A   ZERO1      [9:0] 0         tail stage 1 zero coefficient
0x00B   POLE1      [9:0] 0         tail stage 1 pole coefficient
0x00C   ZERO2      [9:0] 0         tail stage 2 zero coefficient
0x00D   POLE2      [9:0] 0         tail stage 2 pole coefficient
0x010   DROPPED    [15:0] 0        bursts dropped, saturating; a write clears it
0x011   TRUNCATED  [15:0] 0        bursts closed truncated, saturating; a write clears it
0x012   FRAMING    [15:0] 0        framing errors, saturating; a write clears it
0x013   BADOP      [15:0] 0        bad opcodes, saturating; a write clears it
======= ========== ===== ========= ======================================================

Coefficient registers of stages beyond TAIL_STAGES read as zero and ignore
writes. PRE, POST, SHIFT and the coefficients act through their active
copies (Section 10.4 of the Design Specification). A counter event in the
same cycle as a write to that counter is lost, and the counter reads zero
after the write.

2.3 Per-channel registers
-------------------------

The per-channel registers are listed below, for channel c from 0 to 31.

=========== ========= ===== ====== ==========================================
Address     Name      Bits  Reset  Function
=========== ========= ===== ====== ==========================================
0x100 + c   PED[c]    [9:0] 0      pedestal, subtracted from each sample
0x140 + c   THR[c]    [9:0] 0x3FF  hit threshold above the baseline
0x180 + c   MASK[c]   [0]   0      1 masks the channel's hits
=========== ========= ===== ====== ==========================================
