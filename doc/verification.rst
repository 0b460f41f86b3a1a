gypsum-pnt verification
=======================

The reference model in ``model/`` implements the specification's arithmetic
and ingress rules bit for bit. Its generator writes the testbench's vectors
into ``tests/cases/``, one folder per case, and those files are committed
with the generator. The self-checking testbench in ``tb/`` plays the input
files into the block and compares every output beat and every statistics
word with the model's.

Vector files
------------

Each line of a ``.hex`` file is one hexadecimal word, most significant digit
first, read with ``$readmemh``.

=====================  =====  ======================================================================
file                   bits   content of a line
=====================  =====  ======================================================================
``rx*.hex``            137    ``{tlast, tuser[7:0], tdata[127:0]}``, one ``rx`` beat
``soft*.hex``          72     ``{tlast, tuser[6:0], tdata[63:0]}``, one ``soft`` beat
``eq*.hex``            72     ``{tlast, tuser[6:0], tdata[63:0]}``, one expected ``eq`` beat
``stats*.hex``         257    ``{check, word[255:0]}`` for statistics words 0 to 63; words with
                              ``check`` 0 are not compared
``config.hex``         32     the case's settings and lengths, one per line, in the order below
=====================  =====  ======================================================================

``config.hex`` holds, in order: SIGMA2, THRESH, CTRL, then the number of
lines of every other file of the case in alphabetical order of the file
names.

Cases
-----

Every case is generated with a fixed seed, so a rerun gives identical files.
The header comments of each ``config.hex`` repeat the settings below.

==============  ===========================================================================
case            content
==============  ===========================================================================
workload        slot number 0, 14 symbols of 16-QAM, grid at -9 dBFS, channel estimate at
                -6 dBFS, 25 dB SNR, SIGMA2 26, THRESH 0x100, CTRL 0 (three iterations);
                the sustained workload and the power activity
levels          slot number 3 with 2 symbols at full scale (16% of grid samples clip),
                then slot number 0 with 2 symbols at -12 dBFS (channel estimate
                -9 dBFS), coefficients carried, CTRL.ITER 2
zeros           slot number 2 with 6 symbols: symbol 1 with all-zero soft symbols, symbol 2
                with an all-zero grid, symbol 3 with soft symbols at 1/16 of normal,
                symbols 4 and 5 normal; THRESH 1,053,593 (1% of the normal lag-0 energy);
                symbols 1, 2 and 3 are flagged
sigma0          slot number 3 with 2 symbols and ten subcarriers whose channel estimate is
                zero on both streams, SIGMA2 written as 0, CTRL.ITER 1
slotpair        slot A (slot number 1) and slot B (slot number 2) of 3 symbols each, in
                separate files: ``rx_a``, ``soft_a``, ``eq_a`` (A from the identity),
                ``rx_b``, ``soft_b``, ``eq_b_cont`` (B after A) and ``eq_b_ident`` (B from the
                identity), with ``stats_a``, ``stats_b_cont`` and ``stats_b_ident``
==============  ===========================================================================

The line counts in ``config.hex`` count data lines only, not comments.

Timing exceptions
-----------------

Every exception in ``constraints/`` falls in one of four classes. A
crossing between clocks and an asynchronous input are covered by the
reason written above them in the constraints. A path inside one clock
needs a proof in ``formal/`` or a testbench check that shows the claim the
exception rests on. A pin that selects the mode is held static by the chip
or the tester and is not a path exception. ``scripts/run_proofs.sh`` runs
every proof and exits non-zero unless each task of each ``.sby`` file ends
in PASS. It takes an output folder as its argument (``build/formal`` by
default) and needs ``FLOW_HOME`` to read the kit's cell models.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - exception
     - modes
     - class
     - evidence
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - mode pin
     - reason (*gypsum-pnt integration notes*, section Test)
   * - ``set_disable_timing`` of the ``A1`` to ``Y`` arc of both clock muxes
     - func, mbist
     - one clock
     - proof ``clock_mux_select``: with ``select`` low, ``clk_out`` equals
       ``clk0`` for every value of ``clk1``, on the kit's model of
       ``AO22x2_ASAP7_75t_R``
   * - ``set_case_analysis 0`` on ``clk_axil`` and ``tck``
     - shift, capture
     - one clock
     - proof ``clock_mux_select``: with ``select`` high, ``clk_out`` equals
       ``clk1`` for every value of ``clk0``, so holding the pins hides no
       path
   * - ``set_case_analysis 0`` on the ``QN`` pins of the collar lanes'
       ``bist_mode`` flops
     - mbist
     - one clock
     - proof ``mbist_lane_mode``: every lane's ``bist_mode`` is high from
       each of its requests until the fourth edge after it, which registers
       the compare. The func mode times the same paths without the setting.
   * - ``set_max_delay`` of one shift period and no hold check on
       ``scan_*``
     - func, mbist
     - one clock
     - testbench: every run changes ``scan_in`` after every ``clk`` edge
       with ``scan_en`` low, and every check still passes. ``scan_out`` is
       constant in the RTL. For the stitched chains this rests on
       sign-off's gatesim, which runs the same testbench on the final
       netlist.
   * - the same on ``rx_*``, ``soft_*``, ``eq_*``, ``axil_*``, ``tms``,
       ``tdi``, ``tdo``
     - shift
     - one clock
     - scan shift simulation: every functional and reset input moves at
       each ``clk`` edge and once more in the cycle, and every chain must
       still shift as listed. That no functional output is compared rests
       on the test program (see below).
   * - the same on ``axil_*``, ``tms``, ``tdi``, ``tdo``, ``scan_*``
     - capture
     - one clock
     - tester model of the scan shift simulation (see below)
   * - ``set_max_delay`` of one core period and no hold check from
       ``rst_n`` and ``rst_axil_n``, and of 40% of the ``tck`` period from
       ``trst_n``
     - all
     - asynchronous input, and one clock in shift and capture
     - reason, checked against ``reset_sync`` and ``tap`` (see below). In
       shift and capture, the checks of the paced ports.
   * - ``set_max_delay`` of one core period and no hold check between
       ``tck`` and ``clk``
     - func, mbist
     - crossing
     - reason, checked against ``mbist`` and ``tap``, with proofs
       ``tap_request_hold``, ``mbist_result_hold`` and
       ``mbist_result_capture`` for the signals that cross without a
       synchronizer, and the ``reset_length`` run

The crossings between ``clk`` and ``clk_axil`` carry no exception and are
timed as synchronous, as the constraints state.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``rst_axil_n`` each clear the two stages of a ``reset_sync``
asynchronously and reach its output register as data only in test mode,
which matches the written reason. ``trst_n`` has no synchronizer. It clears
the TAP's state and instruction registers directly (*gypsum-pnt
specification*, section Resets), as the reason in the constraints states.
Its release is still safe at any time relative to ``tck``:
Test-Logic-Reset leads only to itself or to Run-Test/Idle, whose codes
differ in bit 0 alone, and the instruction register reloads IDCODE there,
so a release that some flops see one edge later ends in one of those two
states. In shift and capture the reset pins also reach the bypass registers
as data on ``clk``, which rests on the tester as the paced ports do, and the
checks of the paced ports below include them.

From ``tck`` to ``clk`` the start toggle passes a ``sync_2ff`` in
``mbist``. The group bits cross without one and are read two ``clk`` edges
after the first stage takes the toggle. ``tap_request_hold`` proves that
they change only together with the toggle or to zero, and zero groups start
no test. From ``clk`` to ``tck``, done and busy pass a ``sync_2ff`` each in
``tap``, and the TAP takes the pair only when two samples agree (section
Proofs of ECO 2). The length, fail flags and first failing addresses cross
without one. ``mbist_result_hold`` proves, with the collars and free read
data, that they never change while done stays high. The TAP's held done
follows done four or five ``tck`` edges late. A start request changes the
length at the edge where done falls, which the TAP cannot see, because the
first Capture-DR of MBIST_RESULT comes twelve ``tck`` edges after the
Update-DR that requested the test. A core reset clears done alone and
leaves the length and the results as they are.

``mbist_result_capture`` proves both cases on the TAP, the sequencer and
the collars together. ``clk`` moves at every step, ``tck`` at free steps
with each level held for two steps or more, the core reset follows any
pattern, and ``trst_n`` and the JTAG pins are free. At every ``tck`` edge
that loads MBIST_RESULT with the TAP's done high, the result must
hold for a step on either side of the edge and equal the result that done
last stood for. The proof takes 13 to 32 minutes on ``abc pdr``. Where
the core reset also clears the collars and the
length, the proof fails, in a copy whose March elements are cut to two
addresses so that done is reached within the search. The
``reset_length`` run finishes a group B test, then asserts ``rst_n`` 44,
36, 22, 8 and 1 ns before the Capture-DR edge of MBIST_RESULT, and fails
unless the TAP returns that test's done, busy and length or zero.

Ports paced by the tester
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift every flop on a chain takes its scan input, and the bound equals
the shift period, so only the hold waiver relaxes the check. The scan shift
simulation (``scripts/scan_shift_sim.sh``) drives every functional input and
the three reset pins with new random values at each ``clk`` edge and once
more within the cycle, and still requires every chain to shift as the chain
file lists it. The TAP's state and instruction registers and the reset
synchronizer stages take these pins in shift, but they are on no chain and
no chain element reads them there. That the tester compares no functional
output in shift rests on the test program, and no simulation can show it.

In capture the tester holds the AXI4-Lite, JTAG, scan and reset inputs from
one shift period before the launch pulse until ``scan_en`` rises, and
strobes the outputs one shift period or more after the capture pulse. The
simulation ends with a launch and a capture pulse at the core period and
four shift cycles, and its tester model fails on a move of one of those
inputs with ``scan_en`` low, on a pulse less than a shift period after such
a move, and on a strobe less than a shift period after the capture pulse.
``+capture_move=1`` moves ``axil_wdata`` between the pulses, which the model
must report. The project has no capture patterns, so the chains' contents
after capture are not compared, and the production patterns are not
simulated against the model.

``scan_en`` is held by case analysis in every mode, so its path to the scan
enable pins is never timed, including the change between the last shift
and the launch pulse in capture.

The proofs model the kit's clock gate by its function (``formal/icg_model.sv``),
because neither Yosys reader accepts the kit's sequential cell models. They
do not model metastability, and the proofs of ``mbist`` cannot reach the end
of a memory test by bounded search, so the ``tap_mbist`` run shows that done
is reached and read.

Mutant proofs
-------------

Some mutants of the sign-off draw change internal state that no port can
show (*gypsum-pnt test plan*, section Mutants that no port can show). A
proof in ``formal/`` then shows that the mutant is equivalent to the RTL at
the ports of the smallest unit whose outputs it cannot change, and
``scripts/run_proofs.sh`` runs it with the other proofs.

Each ``mutant_*.sby`` holds the mutation as a change file: the RTL file,
then each line to replace and its replacement. ``formal/mutate.py`` applies
it to the copy of the RTL in the proof's folder and stops the proof unless
every replaced line occurs exactly once, so an edit of the RTL cannot leave
a proof on an outdated mutant. Yosys reads the RTL and the mutated copy
separately, flattens each into its own module (``gold`` and ``gate``) and
the harness drives both with the same free inputs and asserts that every
output is equal in every cycle. Both copies start from all zeros, and the
reset input is free after the first cycle. ABC first merges the registers
that it proves equal by induction (``scorr``, over 3 or 6 frames where the
mutant's effect takes that long to die out) and then runs ``pdr`` on the
rest. A ``reach`` task covers an output that moves, to show that the inputs
reach both copies.

=========================  ====================  =====================================================
proof                      ports compared        notes
=========================  ====================  =====================================================
``mutant_cmac_last``       ``solver``            the solver clock is free running, because the top's
                                                 gate opens for busy, start and reset and a cycle
                                                 without an edge changes no state
``mutant_normalize_step``  ``solver``            as above
``mutant_solver_take``     see below
=========================  ====================  =====================================================

``mutant_solver_take`` is a proof on the RTL alone. It holds ``tracker_seq``,
``solver`` and the sequencer of ``mbist`` together, as at the top, with
ingress, the pass engine, the registers and the TAP request free, and
proves that ``solve_start`` never meets a busy solver that is not done.
The mutated condition then equals the original one in every reachable
state. The solver runs on ``clk`` there, as in the proofs above, and the
collar lanes of ``mbist`` are removed, because nothing in that proof reads
them.

Each harness was seen to fail on a change that is not equivalent, made in a
copy outside the repository. With ``first_step`` taken in step 1 instead of
step 0, ``solver_equivalence`` fails at step 4 on ``held`` (ABC ``bmc3``).
With the tracker leaving SOLVE_WAIT without waiting for ``solve_done``,
``mutant_solver_take`` fails in 7 s (ABC ``pdr``), though the
counterexample could not be replayed into a trace, which leaves the
verdict unchanged. A fourth proof, of the estimator's kind pipeline, was
dropped with that pipeline (commit 7a39286).

Proofs of ECO 2
---------------

In release 1.3 the TAP registers the synchronized done and busy once more
and updates a held pair only when two successive samples agree, and the
result is qualified by the held done. ``mbist_state_crossing``
(``eco/eco2/formal/``) proves on the patched ``tap`` and ``sync_2ff`` that
every Capture-DR of MBIST_RESULT returns a pair that the test held within
the last five ``tck`` edges, and never done and busy together. The memory
test is a source pair that moves between idle, running and finished at
``clk`` edges and is cleared by a free core reset. A bit that changed
within one ``clk`` period of a ``tck`` edge (the crossing's 1 ns bound)
is taken old or new by its first stage, chosen freely per bit, which
stands for the path difference and a late resolution. A start lands only
in the two steps after a ``tck`` edge at which the TAP moved the start
toggle with a group set, because the sequencer takes the toggle within
four ``clk`` cycles and the next ``tck`` edge is at least 20 ``clk`` cycles
later. The mend depends on that order: with starts at any ``clk`` edge the
agreement can take a mixed pair, when the end of a test and a start one
``clk`` cycle before the next ``tck`` edge are each taken one bit new.
``tck`` holds each level for three steps or more in the model, the TAP
pins and the core reset are free, and the TAP's registers start at random
values. The model leaves out ``mbist`` itself, the result fields above
bit 1 and gate delays.

``scripts/eco2_proofs.sh`` (``make eco2-proofs``, in CI) runs the proof on
the patched copy and on release 1.2's ``tap``, and passes only when the
first ends in PASS and the second in FAIL with a trace. Two tasks of the
same harness claim that a running and a finished state are never captured
and must fail with a trace, which shows that both are reached. On the
patched copy the proof passes in about 5 s on ``abc pdr``. On release
1.2's ``tap`` it fails in about 4 s: the end of a test is taken with done
new and busy old, and the next Capture-DR loads done and busy both set.
Without the late choice release 1.2's ``tap`` passes, which is why no
simulation without path delays shows the fault.

``mbist_result_capture`` runs again on the patched copy with its harness
armed by the held done (``eco/eco2/formal.patch``, ``make
eco2-capture-proof``, in ``make signoff``). It passed in 2,377 s, so the
results still hold still at every capture with done high and are the ones
that done last stood for.

Targets measured by the project
-------------------------------

The sign-off command does not judge some of the specification's targets.
``scripts/check_targets.py`` measures them on the routed database, prints
one line for each with its figure, limit and verdict, and fails on any miss
and on any figure that it cannot measure. ``make signoff`` runs it after the
netlist simulations.

=====================  ===========================================================  ===========
target                 measured as                                                  limit
=====================  ===========================================================  ===========
SLVT share             SLVT cells over standard cells, taps, fill and macros         32%
                       left out
core clock skew        spread of the late arrival of the active edge over the       80 ps
                       flops and latches of ``clk``, at SS and at FF, one corner a
                       session; clock gates and macro pins are reported beside it
hold buffers           area of the ``hold<N>`` buffers that repair inserts, over    10%
                       standard-cell area
scan chains            16 chains, flop counts within 1%, every element present and  1%
                       joined to the next through buffers only, a lockup latch at
                       every change of clock tree
scan wirelength        routed wire on the paths to scan inputs alone, over routed   8%
                       signal wire
memory test            ``FIGURE mbist_cycles`` of the netlist MBIST simulation      8,000
utilization, pins      ``scripts/check_floorplan.py --final``                       52%, sides
=====================  ===========================================================  ===========

A clock gate sits one subtree above its registers by design, so its clock
pin is not held to the skew limit, and its timing is judged by the gating
checks of sign-off. Each check of the script was seen to fail on a bad
input (an all-SLVT copy, 40,000 added hold buffers, chain files with a wrong
count, a swapped pair, a missing lockup, and a small design over the skew
and scan wirelength limits).
