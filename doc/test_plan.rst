gypsum-pnt test plan
====================

The self-checking testbench ``gypsum_pnt_tb`` drives ``gypsum_pnt`` at its
ports and compares everything that it sees with the reference model's
vectors (*gypsum-pnt verification*, section Vector files) and with the rules
of the interface document (*gypsum-pnt interface*). It is built by Verilator
with ``--binary --timing`` and is run once for each entry of
``bench.plusargs`` in ``design.json``. Every mismatch prints a line that
starts with ``BENCH FAIL``. A run passes when its last line is
``BENCH PASS``, and otherwise ends with ``BENCH FAIL`` and its error count.

Testbench
---------

The design stands once, as ``dut``, with its default parameters. The bench
reads ``CMUL_UNITS`` from the ID register, which must hold 4 to 8, and takes
the default iteration count from it. The case vectors assume three
iterations wherever CTRL.ITER is 0, so they hold for 5 to 8 units. The bench
reaches the design only through its ports, reads the case folders of
``tests/cases/`` with ``$readmemh`` and writes no file. A memory fault is
set in the macro models of ``sim/`` through the bench's package
``memory_faults``, which every model reads with its own macro number, so no
path into ``dut`` is named.

=========================  =====================================================================
file                       contents
=========================  =====================================================================
``tb/gypsum_pnt_tb.sv``    top level with clocks, resets, port monitors, case loading, run selection
``tb/bench_pkg.sv``        register map, reset lengths, error count, seeded random numbers
``tb/stream_source.sv``    ``rx`` and ``soft`` masters with random gaps, short and relabelled packets
``tb/stream_sink.sv``      ``eq`` slave with random ``tready`` and stalls, beat comparison,
                           AXI4-Stream checks
``tb/axil_master.sv``      AXI4-Lite master, one read and one write at a time, response accounting
``tb/jtag_master.sv``      IEEE 1149.1 driver for state moves and IR and DR scans
``tb/tests_streams.svh``   runs ``workload``, ``levels``, ``zeros``, ``sigma0``, ``restart``
``tb/tests_resets.svh``    runs ``reset_length``, ``reset_axil``
``tb/tests_control.svh``   runs ``tap_mbist``, ``mbist_fault``, ``registers``
``tb/memory_faults.sv``    a stuck read bit for each macro model, by macro number
``tb/tests_tones.svh``     tone slots of ``sigma0`` with the estimator, solver and
                           re-equalizer arithmetic of the specification
=========================  =====================================================================

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``clk`` has the period given by ``+period_ns``, which sign-off sets to
1.0 ns. ``clk_axil`` toggles in the same process at every rising edge of
``clk``, so its rising edges coincide with every other rising edge of
``clk``. ``tck`` runs at 20 ns with its first edge at 3.3 ns, so that its
edges never meet those of ``clk``.

Inputs change 0.2 ``clk`` periods after a rising edge of their clock.
Handshakes are sampled just before the next edge (0.8 ``clk`` periods after
a ``clk`` edge, 1.8 after a ``clk_axil`` edge), where the next edge's
flip-flops see them. TMS and TDI change on the falling edge of ``tck`` and
TDO is sampled on the rising edge.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Every run starts with all three resets asserted together for their
  minimum lengths of the specification (8 ``clk`` cycles, 4 ``clk_axil``
  cycles, 2 ``tck`` cycles).
* From the third ``clk`` edge after ``rst_n`` falls until it rises,
  ``rx_tready``, ``soft_tready`` and ``eq_tvalid`` must be low. From the
  third ``clk_axil`` edge after ``rst_axil_n`` falls until it rises,
  ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
  ``axil_rvalid`` and ``axil_irq`` must be low.
* Every ``eq`` beat is compared in order with the expected beat
  (``tdata``, ``tuser`` and ``tlast``). Once ``eq_tvalid`` is high it must
  stay high with the same beat until the beat transfers, except across a
  core reset. A beat that is not expected fails, and so does a run that ends
  with expected beats missing.
* An AXI4-Lite response with no request outstanding fails. A request that a
  ``rst_axil_n`` assertion cancelled may still be answered within three
  ``clk_axil`` cycles of the assertion, and not later. Every request times
  out after 300 ``clk_axil`` cycles.
* Statistics words are read lane by lane through the window at ``0x800``
  and compared with the words of a ``stats*.hex`` file whose check bit is 1.
* ``scan_in`` takes a new value after every ``clk`` edge, from a 16-bit
  LFSR of its own, while ``scan_en`` and ``test_mode`` are low. Every other
  check must still pass, which shows that no register takes the scan inputs
  in functional mode.
* A watchdog ends the run with a failure after 160,000 ``clk`` cycles for
  ``workload``, ``restart`` and ``reset_length``, 100,000 for ``registers``
  and ``tap_mbist``, and 80,000 for the others.

Runs
----

The review findings are those of the design review (*gypsum-pnt design
review*). The slotpair case has slot A (slot number 1) and slot B (slot
number 2) of three symbols each.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it checks
     - covers
   * - ``workload``
     - The workload case at full rate, with both input streams always valid
       and ``eq_tready`` always high. Every ``eq`` beat and statistics word is
       compared with the model. During the slot, statistics words of
       finished symbols are read back to back and compared while the tracker
       writes the words of later symbols. The run prints
       ``FIGURE slot_cycles N``, counted from the first ``rx`` beat to the
       last ``eq`` beat, and fails above 125,000. DROPS, DISCARDS, SYMBOLS
       (14), LAST and STATUS are then read, and so are the symbol done and
       slot done bits of IRQ_STATUS, with ``axil_irq`` high while they are
       enabled and low once they are cleared.
     - sustained workload and power activity, DR-2 (each grid and soft
       ping-pong half is rewritten seven times), DR-3, a statistics write
       and read in one cycle
   * - ``levels +seed=1``
     - The levels case (a full-scale slot, then a -12 dBFS slot that carries
       its coefficients, two iterations) with gaps on ``rx`` (30%) and
       ``soft`` (50%), ``eq_tready`` high in 70% of the cycles and stalls of
       up to 400 cycles. The output must equal the same vectors.
     - DR-1, backpressure and gaps
   * - ``zeros +seed=2``
     - The zeros case with gaps and ``eq_tready`` at 50%. All-zero soft
       symbols, an all-zero grid, a weak symbol and the normal symbols after
       them are compared to the end of the slot, together with the symbol
       flagged bit of IRQ_STATUS and ``axil_irq``.
     - DR-4, R2-3
   * - ``sigma0 +seed=3``
     - The sigma0 case (ten subcarriers with a zero channel estimate on both
       streams, SIGMA2 written and read back as 0, one iteration) with gaps
       and stalls. Four slots of one symbol follow, each after a
       COEF_RESET request. Their grid is a single tone on both streams and
       their channel estimate a tone of 32,000 at the same frequency, so
       the rounded correlation products leave the loaded matrix nearly
       singular and the solver multiplies saturated words by large
       reciprocals. The bench computes the statistics, the coefficients and
       every output beat of these slots from the formulas of the
       specification (*gypsum-pnt specification*, sections Estimator,
       Solver and Re-equalizer) and compares them with the statistics
       words and the ``eq`` stream.
     - DR-11, solver products above 2^41
   * - ``restart``
     - Three sequences of slot A and slot B. In the first, COEF_RESET is
       written twice and then 0 before A. It reads 1 while pending and 0
       once A starts. SIGMA2, THRESH and CTRL.ITER are changed during A and
       restored before B, and A must still match. A is followed by an extra
       grid packet labelled symbol 3 and a repeat of symbol 2, and B by a
       channel estimate of 395 beats before the full one. B must equal
       ``eq_b_cont``, which shows that two requests gave one restart. In the
       second, slot A lacks its last grid symbol, and B, which a COEF_RESET
       written during A starts from the identity, must equal
       ``eq_b_ident``. In the third, ``eq_tready`` is held low until the
       output skid buffer is full, and ``rst_n`` is asserted while A's first
       symbol is output. The ``rx`` stream goes on from where it was, past
       A's start, while the ``soft`` stream starts again at A, so B pairs
       only by slot number and must equal ``eq_b_ident``. DROPS, DISCARDS
       and SYMBOLS are checked after each sequence.
     - DR-5, R2-1, R2-2, COEF_RESET and settings taken only at slot start
   * - ``reset_length``
     - Each reset alone at its minimum length in mid-traffic, asserted
       between edges during a live handshake. ``rst_n`` falls during ``rx``
       and ``soft`` transfers, and the first beat of the slot is offered
       again throughout the reset. ``rst_axil_n`` falls during a read
       handshake, the next read is offered in the first cycle after it, and
       the registers hold their reset values while the slot runs on
       unchanged. ``trst_n`` falls in the middle of a DR scan. All three are
       then asserted together at their minimum lengths during handshakes.
       Last, a memory test request (group B) is cut by ``rst_n`` in each of
       the 17 ``clk`` cycles after the Update-DR edge, and by ``trst_n`` at
       -5, 5, 15, 25 and 35 ns from it. Each request must end in no test or
       in a whole test that passes and is shorter than two groups would
       take, and a slot afterwards must be correct.
     - DR-6, R2-4, R2-5 (the reset reaches gated units), DR-10, each reset
       alone and together, a test request crossing from ``tck``
   * - ``reset_axil``
     - While the core is in reset, STATUS, LAST and the counters read 0 and
       a statistics read gets SLVERR with data 0. A statistics read is then
       repeated with ``rst_n`` asserted in each cycle from six before it to
       four after its answer. The answer must be OKAY with the right data
       or SLVERR with 0. It must be SLVERR for a read accepted three cycles
       or more into the reset, and for a read accepted before the reset but
       answered seven cycles or more after it began. A read is offered in
       the first cycle after ``rst_n`` ends, and another once the core is
       out of reset. The same read is repeated with ``rst_axil_n`` in each
       cycle. It is then cancelled with no late answer, and the next read,
       of another word in the first cycle after the reset, must get its own
       data. A configuration write is repeated with each reset in each of 15
       cycles around it. A slot afterwards must be correct. Before it, the
       ``rx`` stream sends a channel estimate and eight grid packets
       labelled with the slot number before the case's, which meet the
       case's first soft packet and are discarded. DISCARDS must then read
       8 grid discards and no soft discard.
     - DR-7, each reset in each cycle of a read and a configuration write
       between clocks, bit 3 of the grid discard count
   * - ``tap_mbist``
     - ``trst_n`` is released 3 ns before a rising edge of ``tck`` with TMS
       low, and an IR scan starts on that edge. Capture-IR must give
       ``0001`` and IDCODE ``0x1A570001``. Test-Logic-Reset selects IDCODE,
       and ``1111`` and two unused codes select BYPASS. MBIST_RESULT is all
       zero before a test. A test of both groups is requested while slot A's
       first symbol is output. That symbol's output completes and no other
       symbol starts. While the test runs, the stream readies stay low, the
       tracker is idle and statistics reads get SLVERR. The result must show
       done, no failing macro and a length from 5,120 to 7,999 cycles, and
       slot B must then equal ``eq_b_ident``. A second test, of group B
       alone, is requested with the streams idle, and slot B is offered
       while it runs. The readies must stay low until the test ends, and B
       must again equal ``eq_b_ident``. Last, a test of group A alone is
       requested with the streams idle. Each test of one group must report
       at least 2,560 cycles and fewer than 5,120, so that a second group
       run by mistake is seen.
     - DR-9, DR-10, R2-6, the specification's MBIST limit, each group
       alone
   * - ``mbist_fault``
     - One read bit of every macro model is held at 0 or 1, at word
       ``16m + 5`` of macro m (0 to 9) and word ``0x2B`` of macro 10, and a
       test of both groups must report every macro failing at exactly that
       word. With the faults removed, a test of group A alone must read all
       11 macros as passing, group B included. With the faults back, a test
       of group B alone must report macros 8 to 10 failing and read group A
       as passing. With the faults removed again, a test of both groups must
       pass on all 11 macros. At the first capture after each request,
       MBIST_RESULT must read 0 but for busy. The lengths are checked as in
       ``tap_mbist``.
     - a new start clears the results of an earlier failing test, in a
       selected and in an unselected group, the fail flag and first
       failing address of every macro
   * - ``registers``
     - Reset values of every register, field widths, byte strobes, the
       COEF_RESET rules and writes to read-only registers. Misaligned reads
       get SLVERR with data 0, misaligned writes get SLVERR and change
       nothing, unmapped addresses read 0 and ignore writes. The STATUS sync
       bits, a drop on each stream, IRQ_ENABLE, ``axil_irq`` and W1C writes
       that clear nothing are checked. A drop is placed in each of 33 cycles
       around a write that clears its bit. Every drop must raise
       ``axil_irq``, and the bit after the write must step once from
       cleared to set across the sweep, so one drop meets the write in its
       cycle. DROPS must saturate at ``0xFFFF``.
     - the register table and the outcomes where requests meet, of the
       interface document

Expected counters
~~~~~~~~~~~~~~~~~

The counter values of the ``restart`` run follow from the ingress rules
(*gypsum-pnt specification*, section Ingress). A stream out of sync discards
packets other than a slot start without counting them.

=================================  =====  =====  ============  ============  =======
after                              rx     soft   grid          soft          SYMBOLS
                                   drops  drops  discards      discards
=================================  =====  =====  ============  ============  =======
slot A with the extra packets      1      0      0             0             3
slot B after A                     2      0      1             0             6
short slot A and B                 2      0      1             1             11
slot B after ``rst_n``             0      0      0             3             3
=================================  =====  =====  ============  ============  =======

Four-state simulation
---------------------

``scripts/fourstate.sh`` builds ``tb/fourstate_tb.sv`` with Icarus Verilog
(``-g2012``) around the RTL, the SRAM models of ``sim/`` and the kit's
models of the cells that the RTL instantiates, read where they lie under
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Every input is held at a
known value, the clocks run, and the three resets are applied together at
their minimum lengths. For 200 ``clk`` cycles after the resets, every
``*_tready``, ``eq_tvalid``, ``eq_tlast``, AXI4-Lite ready, valid and
response, ``axil_irq`` and ``tdo`` must be 0 or 1. The script exits non-zero
otherwise. A folder other than ``rtl/`` can be given as its argument.

Results
-------

The last run of ``signoff run signoff/gypsum_pnt.toml --only
lock,design,bench,mutants`` passed every check, and so did a run of
``--only coverage``. The processor times are Verilator's own, and all ten
runs take 5.3 s together.

=======================  ==========  =========  ====================================================
run                      eq beats    cpu (s)    figures printed by the run
=======================  ==========  =========  ====================================================
``workload``             11,088      0.9        ``FIGURE slot_cycles 106239``, 7,088 statistics reads
                                                during traffic
``levels +seed=1``       3,168       0.3
``zeros +seed=2``        4,752       0.4
``sigma0 +seed=3``       4,752       0.2        1,584 beats of the case and 3,168 of the tone slots
``restart``              11,389      1.0
``reset_length``         4,752       1.0        requests cut by ``rst_n`` up to 10 cycles after
                                                Update-DR still ran their test
``reset_axil``           3,168       0.2        5 reads outstanding at ``rst_n`` answered SLVERR
``tap_mbist``            5,544       0.6        memory test of both groups 5,124 cycles, of group A
                                                alone 2,564
``mbist_fault``          0           0.2        5,124 cycles with a fault in every macro, 2,564 for
                                                each group alone
``registers``            0           0.5        the race sweep steps from cleared to set at -1 cycle
=======================  ==========  =========  ====================================================

==========================================  ========  ===========
sign-off figure                             measured  bar
==========================================  ========  ===========
lines reached                               99.2%     90%
branches reached                            95.3%     90%
mutants caught, all modules (default seed)  29 of 30  26 of 30
mutants caught, control logic               17 of 20  14 of 20
==========================================  ========  ===========

The figures are those of the present RTL, with coverage from a separate
run of the ``coverage`` check. The draw of mutants is that of commits
894396a and be8958a. The ``mbist_fault`` run catches two mutants that had
survived: ``state == SETUP`` dropped from ``lane_mode`` in ``rtl/mbist.sv``
(control), and the write enable of lane 7 stuck at 1 in
``rtl/mbist_lane.sv``. Without that run the draw gave 28 of 30 and 16 of
20. The three control survivors left cannot be shown at the ports and are
proven equivalent to the RTL by the proofs listed under the next heading.
The sign-off check does not read these proofs, so its figure stays at 17
of 20. One more control mutant, a constant bit of an accumulator's reset
value, was proven equivalent by the sign-off check itself and replaced in
the draw.

The draw of ``--seed 2`` caught 27 of 30 and 18 of 20 on the RTL of run 10
and was not repeated with the ``mbist_fault`` run. Two of its earlier
survivors could be reached and are now caught: bit 3 of the grid discard
count, by the eight discards of ``reset_axil``, and ``run_b`` held at 1,
which ran group B after a request for group A alone, by the length check
of ``tap_mbist``. Its other five survivors are explained under the next
heading.

Icarus Verilog 13 does not read three constructs of the present RTL: the
assignment patterns with member names in ``rtl/solver.sv``, the conditional
operator between enumeration constants assigned to an enumerated variable in
``rtl/half_queue.sv`` and ``rtl/tracker_seq.sv``, and the bit select with a
variable index into a two-dimensional packed array in
``rtl/solver_multiply.sv``. ``scripts/fourstate.sh`` therefore fails at its
build on the RTL as it stands. On a copy with only those lines rewritten it
passes, and on such a copy with the reset of the output skid buffer's count
removed it fails with ``eq_tvalid`` unknown, as it should.

Mutants that no port can show
-----------------------------

The mutants below change internal state that the design either rewrites
before use or never shows at a port. No stimulus at the ports can make
them visible, and a check for them would have to reach inside ``dut``.
Mutants that show only when a memory is faulty are not among them, because
the ``mbist_fault`` run makes every macro fail through its model. Where a
proof in ``formal/`` covers one, the proof derives the mutant from the RTL
itself (*gypsum-pnt verification*, section Mutant proofs), and
``scripts/run_proofs.sh`` runs it with the other proofs.

The three control survivors of the default draw:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - mutant
     - evidence
     - result
   * - ``rtl/solver_cmac.sv``, ``last`` stuck at 1 in ``operand_last``
     - proof ``mutant_cmac_last``, mutant against the RTL at the
       ports of ``solver``
     - PASS
   * - ``rtl/solver_normalize.sv``, ``step == 0`` stuck at 1 in
       ``first_step``
     - proof ``mutant_normalize_step``, mutant against the RTL at the
       ports of ``solver``
     - PASS
   * - ``rtl/solver.sv``, ``!busy`` stuck at 1 in ``take``
     - proof ``mutant_solver_take``: no ``solve_start`` reaches a busy
       solver that is not done, so ``take`` equals ``start``
     - PASS

Every proof of ``formal/`` was run by ``scripts/run_proofs.sh`` on the RTL
of commit 2d5daae, which carries the register and reset changes of commits
7a39286 and 1f73a1b. Each task ended in PASS within the script's time
limit. The times are wall-clock seconds of each task as SymbiYosys reports
them.

=========================  ================  ==================  =========
proof                      task              engine              time (s)
=========================  ================  ==================  =========
``clock_mux_select``       prove             smtbmc z3           0
``mbist_lane_mode``        prove             abc pdr             1
                           reach             smtbmc z3           1
``mbist_result_capture``   prove             abc pdr             803
``mbist_result_hold``      prove             abc pdr             5
``mutant_cmac_last``       prove             abc scorr, pdr      772
                           reach             smtbmc z3           6
``mutant_normalize_step``  prove             abc scorr, pdr      286
                           reach             smtbmc z3           7
``mutant_solver_take``     prove             abc pdr             81
                           reach             smtbmc z3           3
``tap_request_hold``       prove             abc pdr             0
                           reach             smtbmc z3           55
=========================  ================  ==================  =========


``rtl/solver_cmac.sv``, ``last`` stuck at 1
    Every issue then ends a result. In the microcode every issue that is not
    the last of its ``mac()`` has no destination, so the extra results are
    written nowhere. The divisor select, the only other reader of
    ``result_valid``, acts in step 3 of a solve, when no result is in flight.

``rtl/solver_normalize.sv``, ``step == 0`` stuck at 1
    The loading registers are then recomputed in every busy cycle. Their
    inputs (R0, P0 and THRESH) hold from the start of the solve until step
    3, and the registers are read only in steps 1 and 2, so every value read
    is the same.

``rtl/solver.sv``, ``!busy`` stuck at 1 in ``take``
    A start during a solve would restart it. The tracker raises
    ``solve_start`` only when a pass ends and then waits for the solve to
    finish, and a memory test starts only with the tracker idle. The proof
    holds ``tracker_seq``, ``solver`` and the sequencer of ``mbist``
    together, with ingress, the pass engine, the registers and the TAP
    request free.

The survivor of the default draw outside control logic:

``rtl/mbist_collar.sv``, reset of ``access_we`` and ``access_addr`` removed
    The address register is clocked during reset and loads the idle
    request. It is loaded again at the same edge that sets ``access`` for
    every request, so only the macro's address and write-enable pins change,
    and only while its chip enable is low.

The draw of ``--seed 2`` leaves five more of this kind.

``rtl/mbist_lane.sv``, reset value of a lane's ``bist_clear`` stuck at 1
    The collar clears its result only on a check clock edge, and the check
    clock runs only while ``bist_mode`` is high. After the reset the lane's
    gate is closed until a test starts, and the lane then reloads
    ``bist_clear`` in every cycle, so the stale 1 is never seen.

``rtl/ingress_skid.sv``, ``tuser`` bit 1 of the ``rx`` skid register stuck at 0
    The skid register fills only while the main register holds a beat that
    is not taken. That is the first beat of a packet that waits for a
    buffer, never a last beat, so the skid register always holds a beat
    after the first, whose ``tuser`` is not read. A memory test hold closes
    ``rx_tready`` in the same cycle as the take, so it fills nothing.

``rtl/clock_gate.sv``, enable of the solver's clock gate stuck at 1
    The solver is then clocked while idle. Its registers that move while
    idle are the instruction, which holds NOP, and pipeline registers that
    only busy steps read.

``rtl/stats_memory.sv``, ``waiting`` set instead of cleared when a read meets a memory test
    The read is still answered with SLVERR at once. ``waiting`` stays set
    only until ``axil_regs`` drops the request, and the read that it could
    issue is blocked while the test runs. The only change is a macro read
    in the cycles between the end of a test and the drop of the request,
    whose data nothing takes.

``rtl/buffer_memories.sv``, reset of the ``soft`` read select pipeline removed
    The three stages are loaded in every cycle, so a reset of the minimum
    length flushes them, and no pass reads the soft buffers during it.

The solver mutant that drops bit 43 of a carry-save product row
(``rtl/solver_cmac.sv``, ``steer`` of ``product_two_to_im``) needs a
product above about 2^41, which the loading of the specification allows
only when rounding makes the loaded matrix nearly singular. The tone slots
of ``sigma0`` give such products, and their expected coefficients differ
from those of the mutant.

Not covered
-----------

* Other values of ``CMUL_UNITS``, because the bench may not override
  parameters.
* Saturation of DISCARDS and the wrap of SYMBOLS.
* A statistics read outstanding at the very cycle a memory test starts
  (reads during the test are covered).
* A register write in the cycle of the slot start that takes it, where the
  order is free.
* Scan and test mode, which the scan shift simulation covers.
* Random register start states, which only the gate-level runs of sign-off
  provide.

ECO 1 runs
----------

ECO 1's testbench is release 1.1's with a patch (``eco/eco1/bench.patch``),
applied to a copy under ``build/eco1/src`` together with the RTL and model
patches. It expects revision 2: ID bits 7:0 read ``0x02`` and the IDCODE
``0x2A570001``, and the ``restart`` and ``registers`` runs expect each
DROPS and DISCARDS read to return the count since the previous read. The
command caps a testbench at twelve runs, so the new cases are steps of two
runs. The delay from a packet's end to its counter is not part of the
specification, so each run measures it from its first sweep (2 core cycles
for drops, 3 for discards in release 1.2) and places the later cases from
it. Every read is checked to be accepted at the planned ``clk_axil`` edge.
The expected values follow the model's counter register
(``CounterRegister`` in the patched model), whose tests replay the same
sequences.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - run
     - stimulus and checks
     - covers
   * - ``clear_on_read``
     - The ID and IDCODE of revision 2. One rx and one soft drop per step,
       the packet end moved in single core cycles from 14 cycles before the
       accepting edge to 4 after: the value read plus the rest is one per
       half, and the outcome changes once, with at least four alignments on
       each side. Bursts of 3 rx and 2 soft drops in consecutive cycles
       across the accepting edge, with exact values. Sixteen reads during a
       drop in every cycle. 65,540 drops on each stream read
       ``0xFFFFFFFF``, and a second flood across the read gives exactly the
       count from the accepting edge on. Grid and soft discards swept from
       16 cycles before to 4 after. A DROPS read leaves DISCARDS alone and
       the reverse. Twenty other addresses (``0x03C``, ``0x11C``,
       ``0x41C``, ``0x81C``, ``0x820`` among them) and six misaligned
       reads clear nothing.
     - E1-1 to E1-4 of the design review, and the clear-on-read rows of
       the interface's outcome table
   * - ``clear_resets``
     - ``rst_n`` falling from 8 core cycles before to 16 after a DROPS
       read's acceptance, with the response held by ``axil_rready``:
       data 0 when accepted in reset, the count when the reset starts
       later, and 0 in the counters afterwards. ``rst_n`` rising in each
       core cycle from 10 before to 2 after a read, with drops offered
       throughout, including the first cycle after the reset. A read in
       the first cycle after ``rst_axil_n`` ends, and ``rst_axil_n`` from
       3 cycles before to 16 after a read: a read never taken leaves the
       counts, a cancelled one loses them, an answered one carries them.
     - E1-5 and E1-6

On the ECO's sign-off runs (run 22, ``--record`` and ``--release``) the
bench reached 99.2% of lines and 95.4% of branches, and caught
29 of 30 mutants over all modules and 17 of 20 in control logic (run 21: 99.2%,
95.4%, 29 and 17). An earlier run of ``--only
lock,design,bench,coverage,mutants`` on the same bench drew no mutant in
the ECO's lines, and its survivors were the four of release 1.1.
Faults planted by hand in scratch copies were caught as follows: release
1.1's counters with revision 2's ID (both runs), a clear without the
accepting edge's event (both runs), a clear in both core cycles of the
request (both runs), a misaligned read that clears, a DROPS read that also
clears DISCARDS, and a statistics alias that clears (``clear_on_read``). A
read in core reset that clears is not caught, because no event reaches a
counter in the cycles where such a clear would act (E1-5). The bench's
master spaces reads three ``clk_axil`` cycles apart, so the slave's minimum
of two is not exercised, and writes to DROPS or DISCARDS are not checked,
since the specification gives them no outcome.

The four-state simulation above also runs on the patched RTL, with the
same bench (``make eco1-fourstate``, in CI), and passes: no control output
is unknown in the 200 cycles after the resets.

ECO 2 runs
----------

ECO 2's testbench is ECO 1's with a further patch (``eco/eco2/bench.patch``)
on the copy under ``build/eco2/src``. The command's cap of twelve runs is
reached, so the new ``reset_edges`` case runs at the end of
``reset_length`` (whose watchdog grows to 200,000 cycles) and can also be
selected alone with ``+test=reset_edges``.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - run
     - stimulus and checks
     - covers
   * - ``reset_edges``
     - ``rst_axil_n`` falls 100 to 1,900 ps after a ``clk_axil`` edge in
       200 ps steps, once with ``axil_rvalid`` high on an ID read and
       ``axil_rready`` low and once with ``axil_bvalid`` high on an
       IRQ_ENABLE write and ``axil_bready`` low. ``rst_n`` falls 100 to
       900 ps after a ``clk`` edge in 100 ps steps while a slot runs and
       the sink holds ``eq_tready`` low with a beat waiting. No output of
       the domain (the nine AXI4-Lite outputs with ``axil_irq``, or
       ``rx_tready``, ``soft_tready`` and the ``eq`` outputs) may change
       before the next edge of the domain, later changes must fall on one
       of the three edges, and every valid and ready of the domain is low
       after the third. The AXI4-Lite reset values are read back, and a
       full slot with its output and statistics follows.
     - E2-1, and the Resets section of the specification

Where a run starts from a random state, the stream sink keeps ``tready``
low and checks nothing, and the AXI4-Lite master keeps ``bready`` and
``rready`` low, until the third edge of the domain with the reset pin low
(E2-2). After that edge every check is as before.

``scripts/eco2_bench_before.sh`` (``make eco2-bench-before``, in CI)
builds release 1.2's RTL with ECO 2's bench, runs ``reset_edges`` alone,
and passes only when that run fails its own checks. On release 1.2 every
step of both sweeps fails with the valid falling at the pin, for example
``rst_n 100 ps after a clk edge: an output changed 0.000 ns after the pin
fell, 0.900 ns before the next edge``. The script builds the bench with
the sign-off command's Verilator options and the two kit cells as the
command models them, so it can drift from a later version of the command.

With ECO 2's bench, ``make eco2-bench`` passes 17 of 17 items with every
run's ``BENCH PASS``, and ``make eco2-fourstate`` passes. A run of the
twelve runs and ``reset_edges`` on ECO 2's RTL from the normal start, from
all ones and from three random starts passed 65 of 65, and the twelve runs
passed on ECO 2's synthesized netlist from the same four starts, in builds
outside the project's make. Release 1.2's bench also passes on ECO 2's RTL
and synthesized netlist from those starts, so no run shows that the later
start of the valid checks was needed. Coverage and mutants of ECO 2 are
those of its sign-off runs (run 23).
