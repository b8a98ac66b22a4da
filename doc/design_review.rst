===========================
Verbena-GBX design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and saw only
the requirements and the plan. Each fault below was shown with a failing case, and the plan
was changed to the fix given. Rows R1 to R11 come from the first review, rows S1 to S3
from a second review of the corrected plan, rows R12 to R16 from the review of release
1.2's plan (bank clock gates and spare cells), rows R17 to R25 from the review of release
1.3's plan (the skew alarm as a metal-only change), and rows R26 to R30 from the review of
release 1.4's plan (the 1.2 GHz grade). Runs are named as planned for the testbench.

.. csv-table::
   :header: "Id", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 38, 8, 27, 22

   "R1", "Writes reach the SRAM pins in their offer cycle, reads one cycle after issue. With one
   counter for both, index i issued at t = i landed on the banks then offered to writers (in
   cycle 4 both on banks 4, 6, 0 and 2).", "serious", "The schedule is defined at the SRAM pins, and
   the reader issues each index one cycle ahead of its pin cycle.", "Assertion at every bank
   that no cycle has a read and a write, in every run. The pipeline model of the bank schedule."
   "R2", "C, CR and CA came from registers. After a calendar switch at the far end the 100G
   frames kept the old C, and the demux sent blocks of a moved client to the wrong client until
   software reacted.", "serious", "C, CR and CA of each 100G frame are those that port 2j
   received in the matching frame, carried with the data.", "calendar: the 100G C flips on the
   matching frame and every later block goes to the slot of the new calendar."
   "R3", "The throughput window started at alignment, so the first word's latency (about 31
   blocks) rounded the figure down to 3124 in a run under 50,000 cycles.", "minor", "Whole
   64-cycle periods counted from the first output word after alignment.", "workload: the
   throughput figure against its goal of 3125."
   "R4", "A ring of 510 blocks is not a multiple of eight. At the wrap from 509 to 0 two staged
   blocks needed one bank and a block waited nine cycles.", "minor", "48 rows (480 blocks), so
   the bank pattern continues across the wrap.", "Assertion that no staged block waits more than
   eight cycles, in workload and the skew runs, which cross the wrap."
   "R5", "An outline of 155 x 200 um with four full-height SRAM columns gave about 25% top
   utilization and a 34 x 32 um opening under C0 and C1, against 53% and 12 um channels.", "serious", "Six
   columns of three macros (two under the keep-out), banks as facing pairs, die about 228 x 128
   um.", "Floorplan check in CI on the first placed top. Outline recomputed from the first
   synthesis."
   "R6", "The core_clk boundary gave the whole period to the levels (0.4 ns partition, 0.6 ns
   top). Both passed, and the flat path failed by about 95 ps once 60 ps of skew and clock
   derate were counted.", "serious", "0.35 ns to the partition, 0.5 ns to the top, 0.15 ns held
   back, port registers within 50 ps of the top flops.", "Flat timing script on the routed
   levels. On the release layouts of run 022 the boundary paths meet setup and hold in both
   modes at SS and FF, and the port registers stand 24.9 to 31.2 ps from the top flops at SS
   and 15.9 to 16.9 ps at FF, inside the 50 ps (26.7 to 41.0 ps and 33.2 to 39.2 ps in run
   020)."
   "R7", "The buffer hold was released from the reset pin. With rx_clk stopped the write pointer
   jumped to its reset code on the first edge while the core sampled it, and stale words with
   stale multiframe flags entered the store.", "serious", "Each side is held by its own reset
   synchronizer and waits for the other side's hold and reset pointer.", "rx_reset (rx_clk
   stopped, pulse under two rx cycles) and core_reset (rx clock stopped). No stale block reaches
   an output."
   "R8", "An APB write during core reset hung with pready low, then took effect after the reset,
   or twice if the reset fell between commit and acknowledge.", "serious", "The bridge sees the
   core reset through a synchronizer and ends each transfer with pslverr while it lasts.", "core_reset:
   APB writes and reads during the reset and in its first cycle after."
   "R9", "An APB reset during a slow partition read left the register file waiting, and the next
   transfer received the stale answer (a write reported done and never made).", "serious", "A
   request is served only while the synchronized request stays high, and the answer is dropped
   when it falls. The same holds at every status port. A fall while rx_clk stands is never seen
   on the rx side, so each request also gets a tag, and the partition takes only an answer
   whose address and tag match the request.", "apb_reset: APB reset during a status read of a
   port in rx reset, then a read and a write with their own answers, and an APB reset that cuts
   a read while rx_clk_0 stands; clock_stop: reads cut by a stop of rx_clk_0, each followed by a
   read of another address that sees the clock run again."
   "R10", "The aligner saw a lock loss only through the overflow rule, so after a port lost and
   regained lock output 1 could pair block i of port 2 with block i + 210 of port 3.", "serious", "port_locked
   from each partition, synchronized onto core_clk, drops alignment when it falls.", "lock_loss:
   port 3 loses and regains lock, valid falls and no mispaired word follows."
   "R11", "A core reset returned OH_REPEAT to 1023 under an enabled locator, which could capture
   a mix of bits and lose lock.", "minor", "Each port keeps its own copy of R, loaded only while
   its synchronized port_enable is low. port_enable resets to 0.", "core_reset: ports are
   disabled, relock once enabled and count no errors before that."
   "S1", "The rebuild forwarded C, CR and CA under a new valid CRC before their own CRC could be
   checked (at R = 1023 block 3 arrives about 26 us after block 1, against 614 ns of store), so
   a bit error in C reached the demux as a valid calendar switch.", "serious", "The bits are
   queued per received frame with the CRC result beside block 3, the reader waits for each
   field, and a frame whose received frame failed its CRC is sent with its CRC-16 inverted.", "errors
   (a CRC error on port 0 inverts the CRC of output 0's matching frame) and calendar."
   "S2", "Asynchronously asserted resets drove synchronous-reset flops next to live logic. An
   APB write as apb_rst_n fell could load the request high with some address bits low.", "serious", "Every
   synchronous reset comes from two plain flops behind the reset synchronizer, which has four
   stages, so its direct output (the buffer hold) releases only after the pointers have reset.", "rx_reset,
   core_reset, apb_reset and the crossings check of sign-off on the netlist. The asynchronous
   case cannot be simulated at RTL and rests on the structure."
   "S3", "With no rx clock, the status acknowledge flop could power up at 1, so a status read
   returned false data without an error, or hung.", "serious", "The register file raises
   stat_req only after it sees the synchronized acknowledge low. The 256-cycle limit starts at
   the access's arrival, covers that wait and ends with apb_pslverr.", "clock_stop, and the
   gate-level runs from all-ones starts."
   "R12", "One ICGx1 driving the two macro clock pins of a bank (about 52 fF against its
   46 fF limit) gives an output slew of 400 ps at TT and 650 ps at SS against the 60 ps
   allowed at a clock pin, and about 320 ps from clock to output at SS.", "serious", "Each
   gate drives one BUFx12f clock buffer for the two pins, and both stand between the bank's
   macros. The enable's budget is restated on a gate lead of about 110 ps at SS.", "Sign-off's
   electrical and clocks groups on gbx_top_lp; run 024 gives each gate's load (2.3 to 2.5 fF),
   output slew and lead at SS (make -f tools/checks.mk bank-enable-slack)."
   "R13", "The bench's SRAM model flips its phase on every edge of its own clock. With the
   gate, a bank read at t = 0, not clocked at t = 1 and read again at t = 2 sees two reads in
   one phase, and every run with traffic ends in BENCH FAIL.", "serious", "Release 1.2's
   testbench patch takes the model's phase from a core-cycle count that the bench steps on
   every core_clk edge, and adds a check that each macro is clocked in exactly the cycles
   with ce high. Nothing else in the bench changes.", "The released bench failed all twelve
   runs on the gated RTL; all twelve pass with the patch, on the RTL and the netlists
   (sign-off bench and gatesim). make lp-bench-cases: the check fails on a copy with every
   enable held high and on one whose bank 5 enable misses its reads."
   "R14", "The enable is a write-stage endpoint whose requirement is about 130 ps earlier than
   the macros' ce pin. With ce slack near the released worst of +59 ps, the enable would end
   near -70 ps.", "serious", "The enable is the ce net only where release 1.1's ce slack at
   SS exceeds 130 ps with margin, otherwise a registered enable computed a cycle early.
   Release 1.1's ce slack was +224.5 ps or more on every bank, so the ce net serves.", "make
   -f tools/checks.mk bank-enable-slack on release 1.1's sign-off extraction before the
   choice (run 024), sign-off's setup and hold at SS, TT and FF on gbx_top_lp, which time
   each gate's enable by the cell's own arcs, and the enable slack of each gate at SS in run
   024."
   "R15", "The frozen outline with the patched top, the gates and their buffers starts above
   53%.", "minor", "The start is stated: about 53.3%, inside the floorplan check's one-point
   tolerance. Spares come after global placement.", "make gbx_top_lp-check (53.3% at the
   floorplan); run 024 gives the placed utilization."
   "R16", "A spare flop with its clock pin tied is an unclocked register, and sign-off's
   constrained check requires a clean check_setup.", "minor", "Spare flops have their clock
   pins on core_clk leaves and their data, scan input and scan enable tied low. Spare gates
   have tied inputs and are held from repair.", "Sign-off's constrained and clocks groups on
   gbx_top_lp; make gbx_top_lp-spares; the integration notes list the spares."
   "R17", "The plan expected bit 6 to stay 0 outside lock_loss. In errors the reader is held
   until the ports are 500 to 536 blocks apart, so every later attempt times out and the exact
   compares after a clearing write fail on correct RTL. clock_stop stops rx_clk_0 after its
   start with every port locked, which is the new event. lock_loss has no core or rx reset, so
   clearing and keeping were never exercised.", "serious", "A probe on release 1.2's bench
   counts the timeout events of each run first. The bench patch expects bit 6 in every run,
   exact compares included, and adds a core reset and an rx reset inside a timed-out phase of
   lock_loss.", "make meco-probe (timeouts in every run of release 1.2's bench, 1 to 9 a run);
   every bench run on the patched RTL and the final netlist (sign-off bench and gatesim on
   gbx_top_meco); make meco-bench-cases: the new check fails on a copy whose bit 6 never sets
   and on one that sets it on every abandon."
   "R18", "With M6 to M9 frozen, a net cannot cross an SRAM column, since the macros block M1
   to M4 and M5 is vertical. A spare across column C0 by straight-line distance is a 130 to
   150 um detour on M1 to M5.", "serious", "Only M8, M9, V7 and V8 are frozen, so a column is
   crossed on M6 or M7. Spares are chosen by route distance inside the cone's channel, and the
   record names the changed masks.", "Sign-off's frozen check on gbx_top_meco (base layers,
   ports, pins, pin order, outline, layers M8, M9, V7 and V8) and its goals; the changed nets
   are routed on M2 to M7 only. make -f tools/checks.mk new-paths gives setup and hold of the
   new paths in both modes at SS, TT and FF (run 025)."
   "R19", "Synthesis keeps register names only, so late, the ALARM write decode and its read
   select are no nets by name, and read word bit 6 has no ALARM term. From flop outputs alone
   the cone is about 35 gates. A read term on the address alone lets read data bit 6 follow an
   event while the answer is held.", "serious", "Nets are found by signatures and then
   proved. The read term carries the read-data load. The pulse is built beside the aligner
   and the sticky bit beside the register file, and the count by spare type comes before
   placement.", "make gbx_top_meco-nets and gbx_top_meco-proof (each candidate proved against
   its function, 95 of 158 refuted and dropped), the plan's count by type and channel, and
   sign-off's equiv and rtl checks on gbx_top_meco. The first layout used a found pair for the
   load that the proof later refuted, and sign-off's equiv failed on u_regs.read_data[6]; a
   second one left core reset out of the load and failed the same way (run 025)."
   "R20", "The four-state reset check watches the control outputs and reads 0x008 and 0x000
   only, so it never sees bit 6.", "minor", "The check also reads ALARM.", "make -f
   tools/checks.mk xprop on every top; make meco-checks-cases: a copy with the new sticky
   flop's data unknown ends in XPROP FAIL at the ALARM read."
   "R21", "Each stitched flop cuts an existing scan net, so a rerouted-net bound without them
   would be too tight.", "minor", "The bound counts the cut scan nets and their scan
   enables.", "Sign-off's frozen figures against the goals of signoff/gbx_top_meco.toml (at
   most 50 rerouted nets)."
   "R22", "The nearest chain to the register file may be chain 24 on apb_clk, which would put a
   core_clk flop in an apb_clk chain.", "minor", "The new flops go into the nearest core_clk
   link.", "The plan takes only links whose both flops are on core_clk leaves; the scan shift
   check through every chain and sign-off's clocks group in shift."
   "R23", "The register file's unit bench connects ports by name and compares with !==, so a
   new input left open reads X in the four-state simulator and every ALARM check fails.",
   "minor", "The bench patch gives the unit bench the new input and its cases.", "make
   meco-bench (the unit bench on the patched RTL in both simulators)."
   "R24", "The equivalence run takes hints from the synthesis that made the netlist, and none
   made the hand-built cone. Release 1.1's run ended undecided with mismatched hints.",
   "minor", "The proof runs without hints for the changed cone, and an undecided point fails
   it.", "make gbx_top_meco-equivalence: the patched RTL against its synthesis (built like
   release 1.2's) with that synthesis's stages, then that netlist against the final one with
   no hints, each to exit 0; a bad copy of the final netlist with the ALARM read term on the
   bit's complement must end not equivalent (make gbx_top_meco-equivalence-case). One proof
   of the RTL against the final netlist ended undecided with every set of hints tried (runs
   025 and 026)."
   "R25", "``eco/*.patch`` builds release 1.1's copy, so a new patch there would change releases
   1.1 and 1.2.", "minor", "The patches go in eco/skew_alarm/.", "make signoff compares
   releases 1.0, 1.1 and 1.2's layouts with their digests byte for byte."

   "R26", "The bench's output rate check wants 0.75 words per cycle on each output. At the line
   rate an output carries 0.781 words per ns, 0.651 words per cycle at 0.833 ns, so 11 of the
   12 runs fail on correct RTL.", "serious", "Every rate rule is stated per ns: at least 0.75
   words per ns on each output.", "All twelve runs pass at 0.833 ns in sign-off's bench
   (signoff/gbx_top_fast.toml), the lowest rate 0.775 words per ns; release 1.3's bench fails
   every run there. A copy that drops one word in twenty fails skew_fast at 0.742 words per ns
   (make fast-bench-cases, in CI)."
   "R27", "The worst flat path was expected across the partition boundary at about -111 ps at
   0.833 ns, with the buffer word going through the window's decode, parity and staging
   enables in the cycle that crosses the boundary.", "serious", "Flat timing is measured first
   and decides the partition's reuse. The write window registers the taken word on the top's
   side and stages it a cycle later, with the take handshake unchanged.", "Run 027: the
   boundary class is -34.1 ps flat at SS and the take decision -55.8 ps; the -111 ps came from
   a reset path bounded to 800 ps, which does not move with the period. fast/rtl.patch; the
   1.2 GHz pipeline model (make model, no error); every bench run; flat timing across the
   hierarchy in both modes at SS, TT and FF on the final layouts (make -f tools/checks.mk
   checks CHECK_TOP=gbx_top_fast, run 028)."
   "R28", "With 1 ps precision a half period of 0.4165 ns rounds to 416 or 417 ps, so the bench
   runs at 0.832 or 0.834 ns and a figure from cycles times 0.833 ns reads 3121 or 3129.",
   "minor", "Core clock edges from a running sum; the figure from simulated time, with the
   measured mean period printed.", "workload at 0.833 ns: 3125 blocks per us, mean period
   0.833000 ns. The bench fails a period more than 0.1 ps off, and failed release 1.3's clock,
   which ran at 0.834 ns."
   "R29", "A 350 ns skew run would be the thirteenth run, and sign-off's design check allows
   twelve.", "minor", "The case goes into lock_loss: a jump that leaves 350 ns must align.",
   "lock_loss at 0.833 ns realigns with 351.74 ns of skew; the copy with the limit left at 400
   cycles fails it with no alignment within 26,000 ns (make fast-bench-cases)."
   "R30", "The errors run's full take rate loads the take limit to 97.6% at 1.0 ns but to 81% at
   0.833 ns, so no run at 1.2 GHz reaches the take limit.", "minor", "The rx period of that
   step scales with the core period, and each window must take a word in at least 95% of the
   cycles in which it may.", "errors at 0.833 ns with an rx period of 1.708 ns; a probe bound
   into the windows counts the takes (sign-off's design check refuses a bench that reaches
   into the design). Each window took a word in 94.2 to 94.6% of those cycles with the room
   check of the 1.0 GHz grade (94.3% in release 1.3 at 1.0 ns), and in 100% once the room
   counts the entries that the offers write before the pair is staged; the copy without that
   fails the probe (make fast-take-probe fast-take-probe-case, in CI)."
