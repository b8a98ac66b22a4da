026 Release 1.3's own equivalence in two proofs
===============================================

Run 025 signed off release 1.3 (``gbx_top_meco``), but the project's own equivalence of its
final netlist with the patched RTL (``make gbx_top_meco-equivalence``) ended undecided in
every set-up tried, so ``make signoff`` failed on that step alone. This run finds why, proves
the netlist in two steps, and rebuilds everything from a clean checkout. Release 1.3's layout
is not changed: the layout stage does not read the synthesis that this run changes, and the
clean rebuild's final DEF and netlist are those of the working build made before the change
(section Clean rebuild).

Figures are from the working build unless a line names the clean rebuild. Each equivalence
job compared one way (every power-up of the candidate after the reset must act as one of the
golden's), with scan held off (``scan_en`` and ``test_mode`` at 0), the six resets held for 8
cycles, glitches on clocks and resets not looked for, and the partitions and SRAMs compared
at their pins. The tool's settings and its own words are in the tool notes.

Why one proof stays undecided
-----------------------------

The equivalence checker relates the registers of two designs through the stages that
synthesis wrote on its way from the text to the netlist, each a small step from the last.
Release 1.2's final netlist is proved this way with its synthesis's stages in seconds.
Release 1.3's final netlist is release 1.2's with 19 spare cells wired, so no synthesis made
it, and no single chain of stages leads from release 1.3's text to it:

* Release 1.2's stages begin at release 1.2's text, which lacks the two new registers and
  differs in read data bit 6, so the first step already fails and the stages are of no
  use.
* A synthesis of release 1.3's text draws its cells and net names anew, so its last stage
  has little in common with release 1.2's layout.

What was tried, each on the working build, with the job's wall budget:

=====  =====================================================  ======  ========================================
Job    Hints                                                  Budget  Result
=====  =====================================================  ======  ========================================
1      release 1.2's stages (run 025's set-up)                900 s   undecided: the stages left 13,246
                                                                      points open, no relation found
2      release 1.2's stages, the two new registers added to   600 s   undecided: the stages left 26,080
       their register table                                           points open
3      release 1.3's stages from a synthesis drawn anew, the  600 s   undecided, as job 2
       table pointed at the spare flops
4      release 1.3's stages, its synthesis following release  600 s   undecided: the stages left one point
       1.2's choices (below)                                          open, read data bit 6's next state
5      as 4, the table pointed at the spare flops             600 s   undecided, 26,080 points open
6      as 4, the two spare flops renamed after their          1200 s  undecided, 26,080 points open
       registers in the checker's copy of the netlist
7      as 4, with two hint lines pairing the new registers    900 s   undecided: the pairing lines made the
       with the spare flops' outputs                                  checker compare the RTL with the
                                                                      netlist directly, 16,520 of 26,080
                                                                      goals proved
8      pairing lines for all 6,056 registers alone            900 s   undecided, as job 7
=====  =====================================================  ======  ========================================

Job 4 shows where the gap is: with stages that lead close to the layout, everything but the
one register whose input the change rewired is related, and that one needs the two spare
flops, which the stages cannot pair. Jobs 5 to 8 show that the stages cannot be told so by
hand.

Two proofs
----------

Synthesis builds release 1.3's patched RTL (``build/gbx_top_meco/synth.v``, sign-off's
reference too) with its operators and register polarities as release 1.2's synthesis built
them: each synthesis now writes its choices, and release 1.3's follows release 1.2's (58 of
58 operators as the file tells). Writing the choices leaves release 1.2's netlist byte for
byte as it was. The proof is then two jobs, and both must end equivalent (exit 0; an
undecided point fails):

#. **synthesis**: the patched RTL against that netlist, with that synthesis's stages as
   hints. EQUIVALENT in 4.4 s, 1,790 points, 6,096 registers on each side.
#. **layout**: that netlist against the final netlist, with no hints, so the cone of spares
   is related by the checker's own search. EQUIVALENT in 9.3 s, 13,918 points, 6,096
   registers against 6,149 (the 53 free spare flops have no partner and drive nothing).

Each job says that every power-up of its candidate, after the reset, acts as one of its
golden's, so the two together say it of the final netlist and the RTL.
The second proof is of the netlist as built, with no hint about its cone.

Bad input: ``make gbx_top_meco-equivalence-case`` reconnects the ALARM read term of the
final netlist (the B2 input of ``spare7_ao22x1``) from the bit to its complement. The layout
job ends not equivalent, with a difference found at ``apb_prdata[6]``, as the target
requires.

Sign-off's own equiv and rtl checks passed against the new reference on the working build
(``--only equiv,rtl``: 6 of 6 and 7 of 7 items).

Clean rebuild
-------------

``make signoff`` in a clean clone of commit fc38776, with an empty HOME and 8 threads (111
minutes, with CI beside it for its first 15), exited 0 with no step failed: SIGNOFF PASS for
``gbx_port`` (27 passed), ``gbx_top`` (29), ``gbx_top_eco`` (30), ``gbx_top_lp`` (30) and
``gbx_top_meco`` (30); RELEASE LAYOUTS PASS for releases 1.0, 1.1 and 1.2; every own check
passing on the four top layouts, the checks' bad inputs failing as they must. Release 1.3's
two proofs: synthesis EQUIVALENT in 6.2 s (1,790 points), layout EQUIVALENT in 9.1 s (13,918
points); the bad copy not equivalent. Release 1.3's final DEF and netlist are byte
for byte those of the working build made at commit 3d02963, before this run's changes; their
digests are now ``runs/release-1.3.sha256``. Sign-off's figures for ``gbx_top_meco`` are run
025's (setup +78.6 ps at SS, hold +10.1 ps, 77.75 mW, IR 1.20%, DRC 0, 48 nets rerouted,
no cell changed) but for the reference synthesis's cell count, 23,245 against 23,236.

``signoff run --release`` for ``gbx_top_meco`` then ran in the same clone with its own
output folder and gave SIGNOFF PASS, 31 passed, record 17 of 17 (``runs/signoff-excerpts.rst``).
``make handoff`` there gave HANDOFF VIEWS PASS for all five levels.

CI (``.ci/run`` in a clean clone of commit fc38776, empty HOME): 24 passed, 0 failed, 15
minutes.
