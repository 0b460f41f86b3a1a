gypsum-pnt specification
========================

gypsum-pnt tracks and removes the phase noise of one 100 MHz FR2 uplink
carrier and re-equalizes its two receive polarizations into one stream. The
carrier has 792 subcarriers at 120 kHz spacing and one layer. The block is
one flat level, ``gypsum_pnt``, in ASAP7, clocked at 1.0 GHz, with 11 SRAM
macros. It was planned at about 50,000 cells and measures about 128,000
(section Size). A base station carries eight copies, one
per carrier.

The ports and registers are specified in the interface document
(*gypsum-pnt interface*). The fixed-point arithmetic in this document is
normative: the reference model in ``model/`` implements it bit for bit, and
the testbench compares the RTL against the model's vectors.

Operation
---------

The front end sends, on the ``rx`` stream, the channel estimate of a slot
once and then the slot's 14 grid symbols. The decoder cluster sends the soft
symbols of each symbol on the ``soft`` stream. Ingress writes both into
buffer memories and releases a symbol to the tracker once its grid, its soft
symbols and the slot's channel estimate are all complete, with matching slot
number and symbol index.

For each released symbol the tracker runs N iterations. Iteration i is one
pass over the 792 subcarriers followed by one solve:

1. The compensator applies the coefficients C(i-1) to the grid of both
   streams as a circular three-tap deconvolution across subcarriers, giving
   Z. Subcarrier 791 neighbours subcarrier 0.
2. The estimator array forms the reference s = H x on both streams from the
   channel estimate H and the soft symbol x, and accumulates the
   autocorrelation of Z at lags 0, 1 and 2 and the cross-correlation of s
   with Z at lags -1, 0 and +1, summed over both streams and all
   subcarriers.
3. The solver solves the 3x3 Hermitian Toeplitz system formed from these
   statistics for a residual three-tap correction D and forms C(i) as the
   centre three taps of D convolved with C(i-1).

C(0) of a symbol is C(N) of the previous processed symbol, so the estimate
is carried across symbols and slots. It restarts from the identity
(0, 1, 0) after a core reset, after a memory test, on a register request
taken at slot start, and for the symbol that follows a flagged symbol.

The last pass also feeds the re-equalizer, which emits one output beat per
subcarrier with the MMSE combination of the two streams and its gain. The
output of the last pass is therefore compensated with C(N-1). The last
solve's C(N) seeds the next symbol and is written to the statistics memory
together with the final statistics.

N is 3 when ``CMUL_UNITS`` is 5 to 8 and 2 when it is 4. The register field
``CTRL.ITER`` can lower it.

Number formats
--------------

All sample values are two's complement integers. A complex value is stored
with the real part (I) in the low half and the imaginary part (Q) in the
high half of its field. The operators below are used throughout.

========================  ===================================================
notation                  meaning
========================  ===================================================
``rnd(v, k)``             ``(v + 2^(k-1)) >> k``, arithmetic shift (round half up); ``rnd(v, 0) = v``
``sat(v, n)``             ``v`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``
``a * b``                 exact complex product, ``(ar br - ai bi) + j (ar bi + ai br)``
``conj(b)``               ``br - j bi``
``msb(v)``                ``floor(log2(v))`` for ``v > 0``
========================  ===================================================

Rounding and saturation act on each of the real and imaginary parts
separately, after the exact sum that the formula gives.

Inputs
~~~~~~

====================  ========  ==============================================
value                 width     meaning
====================  ========  ==============================================
``Y_p[k]``            16 + 16   grid sample of stream p (0 or 1), subcarrier k
``H_p[k]``            16 + 16   channel estimate of stream p, subcarrier k
``x[k]``              8 + 8     soft symbol of subcarrier k (one layer)
``x16[k]``            16 + 16   ``x[k] * 256`` on each part
====================  ========  ==============================================

Compensator
~~~~~~~~~~~

The coefficients are three complex 16-bit values ``C[-1]``, ``C[0]``,
``C[+1]`` with 14 fraction bits (the identity is ``C[0] = 16384``, the
others 0). For ``k`` from 0 to 791 and each stream p::

    Z_p[k] = sat(rnd(C[-1] * Y_p[k+1] + C[0] * Y_p[k] + C[+1] * Y_p[k-1], 14), 16)

with subcarrier indices taken modulo 792.

Estimator
~~~~~~~~~

The reference on each stream is::

    s_p[k] = sat(rnd(H_p[k] * x16[k], 15), 16)

Every correlation product is rounded by 11 bits before it is summed::

    R0  = sum_p sum_k rnd(Z_p[k].re^2 + Z_p[k].im^2, 11)
    R1  = sum_p sum_k rnd(Z_p[k+1] * conj(Z_p[k]), 11)
    R2  = sum_p sum_k rnd(Z_p[k+2] * conj(Z_p[k]), 11)
    Pm  = sum_p sum_k rnd(s_p[k]   * conj(Z_p[k+1]), 11)
    P0  = sum_p sum_k rnd(s_p[k]   * conj(Z_p[k]), 11)
    Pp  = sum_p sum_k rnd(s_p[k]   * conj(Z_p[k-1]), 11)

indices again modulo 792. A rounded product is at most ``2^20`` in
magnitude, so the 1,584 terms of a sum stay below ``2^31``. The accumulators are 32-bit
and saturate, which no input can reach, so the order of summation does not
change the result.

Solver
~~~~~~

The solver works on 24-bit signed words with 16 fraction bits (range -128 to
just under 128). The threshold register ``THRESH`` (32-bit, unsigned) is
compared first. The solve is held, and the symbol flagged, when::

    R0 < THRESH    or    |P0.re| + |P0.im| < THRESH

A held solve gives ``C(i) = C(i-1)``. With ``THRESH`` at 0 no solve is
held, so all-zero statistics give zero coefficients. Software must keep
``THRESH`` at 1 or more. Otherwise the statistics are loaded
and normalized::

    R0L = R0 + max(R0 >> 6, 1024)
    sh  = msb(R0L) - 16                       (-6 to 16, R0 taken as unsigned)
    nrm(v) = sat(rnd(v, sh), 24)   if sh > 0
             sat(v << -sh, 24)     otherwise

    a0 = nrm(R0L)   a1 = nrm(R1)   a2 = nrm(R2)
    b1 = nrm(Pm)    b2 = nrm(P0)   b3 = nrm(Pp)

``a0`` is real and lies in ``[2^16, 2^17]`` (rounding can reach ``2^17``).
The sum ``|P0.re| + |P0.im|`` needs 33 bits. Two primitive operations
follow. ``mac(c, S)`` is ``sat(rnd(c * 2^16 + S, 16), 24)``, where S is an
exact sum of products of words. ``recip(d)`` for a real word d is
``2^23 - 1`` when ``d <= 0`` and ``min(floor(2^32 / d), 2^23 - 1)``
otherwise. A product of a complex and a real word multiplies both parts.
``re(v)`` keeps the real part of a complex sum. The steps, in an order that
respects their dependencies, are::

     1  i1  = recip(a0)
     2  l21 = mac(0, a1 * i1)
     3  l31 = mac(0, a2 * i1)
     4  d2  = mac(a0, -re(l21 * conj(a1)))
     5  t   = mac(a1, -(l31 * conj(a1)))
     6  i2  = recip(d2)
     7  l32 = mac(0, t * i2)
     8  d3  = mac(a0, -re(l31 * conj(a2)) - re(l32 * conj(t)))
     9  i3  = recip(d3)
    10  y2  = mac(b2, -(l21 * b1))
    11  y3  = mac(b3, -(l31 * b1) - (l32 * y2))
    12  z1  = mac(0, b1 * i1)    z2 = mac(0, y2 * i2)    z3 = mac(0, y3 * i3)
    13  x3  = z3
        x2  = mac(z2, -(conj(l32) * x3))
        x1  = mac(z1, -(conj(l21) * x2) - (conj(l31) * x3))

This is the LDL decomposition of the loaded matrix
``A[i][j] = R(i-j)`` (``R(0) = R0L``, ``R(-l) = conj(R(l))``) with forward
and back substitution, and gives ``D[-1] = x1``, ``D[0] = x2``,
``D[+1] = x3``. The new coefficients are the centre taps of D convolved
with ``C(i-1)``, whose taps are first widened to words (``w_m = C[m] * 4``)::

    e[-1] = mac(0, x1 * w[0]  + x2 * w[-1])
    e[0]  = mac(0, x1 * w[+1] + x2 * w[0]  + x3 * w[-1])
    e[+1] = mac(0, x2 * w[+1] + x3 * w[0])
    C(i)[m] = sat(rnd(e[m], 2), 16)

Loading keeps every pivot above about 1/65 of ``a0``, so the reciprocals
stay below ``2^23``. A solve takes at most 150 cycles from its start to
its result.

Re-equalizer
~~~~~~~~~~~~

On the last pass, for each subcarrier, with ``sigma2`` the register value
taken at slot start::

    gs = |H_0|^2 + |H_1|^2                      (exact, unsigned)
    g  = rnd(gs, 15)
    d  = g + max(sigma2, 1)
    e  = msb(d)
    rm = min(floor(2^35 / (d << (17 - e))), 2^18 - 1)
    n  = conj(H_0) * Z_0 + conj(H_1) * Z_1      (exact)
    xo = sat(rnd(rnd(n, 10) * rm, 7 + e), 24)
    go = min(rnd(g * rm, 2 + e), 65535)

``xo`` is the equalized symbol with 16 fraction bits, and ``go`` is the gain
``gs / (gs + sigma^2)`` with 16 fraction bits. Because ``sigma2`` is held at
one LSB or more, ``d`` is never zero.

Cycle budget
------------

A subcarrier needs 14 complex products a pass: two for the reference, six
for the autocorrelation and six for the cross-correlation. The estimator
array has ``CMUL_UNITS`` complex multipliers, so a subcarrier takes
``ceil(14 / CMUL_UNITS)`` cycles. The compensator and re-equalizer accept a
subcarrier at that rate, so they never limit the array. The compensator
needs three products a subcarrier on each stream, so it has two complex
multipliers a stream where a subcarrier takes 2 cycles (7 and 8 units) and
one where it takes 3 or 4.

=============================================  =============  =============  =============
item                                           4 units        6 units        8 units
=============================================  =============  =============  =============
cycles per subcarrier                          4              3              2
iterations N                                   2              3              3
one pass, 792 subcarriers plus fill            about 3,200    about 2,400    about 1,610
one solve, at most                             150            150            150
one symbol                                     about 6,650    about 7,650    about 5,280
slot: channel estimate and first symbol in,    about 94,000   about 108,000  about 75,000
14 symbols, output drain
slot period at 1.0 GHz                         125,000        125,000        125,000
=============================================  =============  =============  =============

The testbench's workload run streams one full slot at three iterations and
prints ``FIGURE slot_cycles N``, counted from the first ``rx`` beat to the
last ``eq`` beat. The specification's limit is 125,000.

Size
----

``CMUL_UNITS`` is 5 by default. Five units take 3 cycles a subcarrier, as
six do, so the block runs three iterations and the workload slot fits in
about 106,000 cycles. Four units would save one complex multiplier (about
10,000 cells) but allow only two iterations in a slot.

The first synthesis at 6 units gave 166,620 cells, against the plan's
estimate of about 50,000, because each pipelined 16x16 complex multiplier
maps to about 8,500 cells and the block holds eleven or more of them. After
sizing the compensator to the array's rate, Booth recoding of the partial
products and removing the reset from data-only registers, synthesis at 5
units gives 127,790 cells (about 116,400 without buffers and ties) and
15,900 um2 of standard cells, the figures of the third implementation run.
The corrected estimate for the block is therefore about 130,000 cells
before scan, tree and repair. The outline was derived from the measured
area (*gypsum-pnt floorplan, clocking and power*).

Memories
--------

Every macro is an ASAP7 fakeram, single port, behind an ``sram_*`` wrapper
of its size. The wrapper registers the request, gates the macro clock so
that it toggles only on an access, registers the read data, and holds the
memory test collar. A read requested at clock edge t is available to be
sampled at edge t + 3.

==========================  =======  ================  =========================================
memory                      macros   macro             organization
==========================  =======  ================  =========================================
received grid, ping-pong    4        fakeram_256x128   half h in macros 2h (even beats) and 2h+1 (odd beats), word = beat / 2
channel estimate, by slot   4        fakeram_256x128   slot buffer b in macros 4+2b and 5+2b, as above
soft symbols, ping-pong     2        fakeram_256x64    half h in macro 8+h, word = beat
statistics of a slot        1        fakeram7_64x256   four words a symbol, read over AXI4-Lite
==========================  =======  ================  =========================================

Ingress writes one half of each ping-pong pair while the tracker reads the
other, so the two never meet on one macro. The statistics memory is shared
between the tracker's writes, which always win, and AXI4-Lite reads.

The statistics memory holds, for symbol index ``sym``, the final solve of
the symbol in words ``4 sym`` and ``4 sym + 1`` and the first solve in words
``4 sym + 2`` and ``4 sym + 3``. With one iteration both pairs hold the same
solve. Lane j of a word is bits ``32 j + 31`` to ``32 j``.

======  ==================================  ===================================
lane    even word (``4 sym``, ``4 sym+2``)  odd word (``4 sym+1``, ``4 sym+3``)
======  ==================================  ===================================
0       R0                                  Pm.re
1       R1.re                               Pm.im
2       R1.im                               Pp.re
3       R2.re                               Pp.im
4       R2.im                               C[-1] (Q in 31:16, I in 15:0)
5       P0.re                               C[0]
6       P0.im                               C[+1]
7       info                                info
======  ==================================  ===================================

``info`` holds the hold flag of that solve in bit 0, the iteration number
(1 to 3) in bits 2:1, the symbol index in bits 6:3 and the slot number in
bits 8:7. Its other bits are 0. C is the result of that solve.

Ingress
-------

Each input stream is cut into packets by ``tlast``. Its ``tuser`` is taken
from the first beat of a packet. A grid or channel-estimate packet has 396
beats and a soft-symbol packet 198. Each stream keeps its own state.

* After a core reset or a memory test, and after a dropped packet, a stream
  is out of sync and discards whole packets until a slot-start packet: on
  ``rx`` a channel-estimate packet, on ``soft`` the packet of symbol 0.
  A core reset or a memory test also ends the packet in progress on both
  streams. The next beat starts a new packet with its own ``tuser``, and
  the tail of a cut packet is judged as a packet of its own.
* In sync, a stream is in slot s and expects, on ``rx``, grid symbols 0 to
  13 of slot s after the channel estimate, and on ``soft`` symbols 1 to 13
  after symbol 0.
* A slot-start packet is accepted in any state and starts a new slot with
  its slot number, even when the old slot was short.
* A packet of the wrong length, a malformed ``tuser``, or a packet whose
  slot number or symbol index is not the expected one is dropped and
  counted, and the stream goes out of sync.
* Packets discarded while out of sync are not counted, malformed ones
  included. A slot-start packet of the wrong length is counted, in either
  state.

A grid packet and a soft packet of the same slot number and symbol index
form a pair. The oldest buffered grid packet and the oldest buffered soft
packet are compared. If they match, and the channel estimate of their slot
is complete, the symbol is released to the tracker. If they differ, the
older of the two is discarded and counted, and the comparison is repeated.
Slot numbers are compared modulo 4: slot a is older than slot b when
``(b - a) mod 4`` is 1. When the slot numbers differ by 2 the grid packet is
taken as the older. Within a slot the lower symbol index is older.
A grid packet always has its slot's channel estimate, because the ``rx``
stream accepts grid packets only after it.

A channel-estimate buffer is freed once the ``rx`` stream has left its slot
and no buffered or released grid packet belongs to it. A stream whose next
packet needs a buffer that is not free stops taking beats until one is.
Because each port has a two-entry input buffer behind a registered
``tready``, the first one or two beats of that packet can still be accepted
before ``tready`` falls. They wait in the input buffer and nothing is lost.

These rules make the set of processed symbols a function of the two
streams' contents alone, not of their relative timing. The only exception
is two streams more than one slot apart, where the modulo-4 comparison can
keep the wrong side.

Configuration and slot start
----------------------------

``CTRL.ITER``, ``SIGMA2``, ``THRESH`` and ``CTRL.COEF_RESET`` are taken into
the core domain when the tracker starts the first symbol of a slot, that is a
symbol whose slot number differs from that of the previous processed symbol,
or the first symbol after a reset or a memory test. A core or AXI4-Lite
reset in mid-slot therefore never changes the settings of a symbol in
flight.

Clocks
------

==========  =========  ============================================================
clock       period     source
==========  =========  ============================================================
clk         1.0 ns     core clock
clk_axil    2.0 ns     the chip's divider from the core clock; its rising edges
                       coincide with every other rising edge of clk at the pins
tck         20 ns      JTAG, asynchronous to both
==========  =========  ============================================================

Transfers between ``clk`` and ``clk_axil`` are timed as synchronous paths of
one core period. A core event that the AXI4-Lite side must see is held for
two core cycles, so exactly one ``clk_axil`` edge samples it. Every crossing
to or from ``tck`` goes through a two-flop synchronizer or is data held
stable and qualified by a synchronized signal. The memory test's done and
busy change at one ``clk`` edge. Each passes a two-flop synchronizer, and
the TAP takes the synchronized pair only when two successive ``tck``
samples agree, which keeps a capture from mixing the states before and
after a change. That pair qualifies the test's results.

The chip makes ``clk_axil`` with a divide-by-two flop on its core clock and
balances both branches to the block's pins, so the edges coincide only as
closely as that balancing holds over the corners. The block accepts
``clk_axil`` from 35 ps ahead of ``clk`` to 30 ps after it at the pins, in
every mode and at SS, TT and FF. The window is made of three parts.

- The divider. A DFFHQNx1 (RVT, 10 ps clock edge, 1.44 fF) switches in
  78.3 ps at SS, 53.5 ps at TT and 38.6 ps at FF. The matching delay on the
  ``clk`` branch, 1.9 BUFx4 stages at 5.76 fF when matched at SS, gives
  78.3, 55.9 and 42.2 ps, so ``clk_axil`` comes up to 3.6 ps early at FF.
- OCV on the unshared branches. The divider and its buffering stand next to
  the block, so each branch after the split carries at most 200 ps of
  insertion delay at SS. With 5% early on one branch and 5% late on the
  other, the pins move apart by up to 20 ps in either direction.
- The balance that the chip's tree builder holds at a pair of pins, taken
  as 10 ps in either direction.

This gives 33.6 ps early and 30 ps late, and 35 ps is used for the early
side. The constraints hold the window back on every crossing, on top of the
30 ps setup and 8 ps hold uncertainty.

==================  =========  ========  ================================
crossing            setup      hold      skew that binds
==================  =========  ========  ================================
clk to clk_axil     65 ps      38 ps     setup: clk_axil early, hold: late
clk_axil to clk     60 ps      43 ps     setup: clk_axil late, hold: early
==================  =========  ========  ================================

Every pin of the ``clk``, ``clk_axil`` and ``tck`` trees, from the clock
pins through the buffers, clock gates and test muxes to the register and
macro clock pins, must have a transition of at most 100 ps at SS in every
mode. The limit is a tenth of the core period. At SS the scan flop's
clock-to-output and setup time (SDFHx1, LVT, 1.44 fF, 20 ps data edge) grow
from 67.0 and 30.3 ps at a 40 ps clock edge, the leaves' design value, to
about 75 and 36 ps at 100 ps. A path between two such flops so loses no
more than 15 ps to a slow clock edge, and static timing counts that loss
on every path. The SRAM views are characterized
for clock edges from 9 to 227 ps and do not change over that range, so the
macros do not bind. The same limit holds at TT and FF, where every pin is
faster. The sign-off also holds every register clock pin to 60 ps at TT.

In test mode (``test_mode`` high) a clock mux in front of the ``clk_axil``
and ``tck`` trees selects ``clk``, and the reset synchronizers are bypassed
from the pins.

Core clock skew is the spread of the late ``clk`` arrivals over the flops
and latches of the core, read at SS and at FF on the extracted routed
wires. It must not exceed 80 ps. The 5% OCV derate is not part of
this figure, because setup and hold sign-off apply it to every path.

Resets
------

Each domain has one active-low reset pin. The pin clears a two-flop
synchronizer asynchronously, and the synchronizer releases synchronously.
The synchronizer output is registered once more in its domain, and that
register is the domain's reset: it drives the synchronous reset of every
control register, forces every clock-gate enable of the domain on, and
gates every ready of the domain's ports, and every valid that the block
drives (``eq_tvalid``, ``axil_bvalid``, ``axil_rvalid``). Assertion and
release therefore both happen at a clock edge of the domain, for all
registers and ports at once, no port accepts a transfer while the logic
behind it is in reset, and no port offers one. When the pin falls, every
output of the domain keeps its value until the domain's next clock edge,
and the readies and valids fall at the edge at which the registered reset
acts, the third edge after the pin falls at the latest.

From power-up until that reset has acted, the registers behind a valid
hold random values. A receiver must therefore take no beat or response
from the block until the block's reset has acted, which is at the third
clock edge of the domain with the pin low.

The ASAP7 scan flops have no reset pin, which is why the functional
registers use a synchronous reset.

The TAP takes ``trst_n`` directly, as IEEE 1149.1 defines: it clears the
TAP controller state and the instruction register asynchronously.

==============  =================  ==============  =============================================
reset           domain             minimum length  what it clears
==============  =================  ==============  =============================================
``rst_n``       core (clk)         8 clk cycles    ingress, tracker, coefficients, counters,
                                                   memory test; streams go out of sync
``rst_axil_n``  clk_axil           4 clk_axil      AXI4-Lite slave, registers, interrupt; an
                                   cycles          outstanding read is cancelled
``trst_n``      tck                2 tck cycles    TAP controller, instruction register, and
                                                   through Test-Logic-Reset the held
                                                   MBIST_CTRL groups
==============  =================  ==============  =============================================

The core reset reaches its registers at the third ``clk`` edge after
``rst_n`` falls at the latest, and the minimum length leaves every gated unit
at least four clock edges with its gate forced open. A reset of one domain
leaves the other domains running. A statistics read that arrives while the
core is in reset, or is outstanding when a core reset starts, returns
SLVERR with data 0.

Modes
-----

=========  ========================================  ===================================
mode       clocks                                    held by case analysis
=========  ========================================  ===================================
func       clk 1.0 ns, clk_axil 2.0 ns, tck 20 ns    test_mode 0, scan_en 0
shift      clk 10 ns drives every register           test_mode 1, scan_en 1
capture    clk 1.0 ns drives every register          test_mode 1, scan_en 0
mbist      as func, memory test path selected        test_mode 0, scan_en 0
=========  ========================================  ===================================

Test
----

Every register is on one of 16 scan chains of equal length within 1%,
except the reset synchronizer stages and the TAP's state and instruction
registers. The flow replaces flip-flops with scan flip-flops and stitches
each chain in placement order. Chains invert, because the ASAP7 scan flop has
only an inverted output.

The memory test runs March C- (10 operations a word) at 1.0 GHz in two
groups: group A holds the eight 256x128 macros, group B the two 256x64 and
the 64x256 macro. Each group tests its macros in parallel, so a group takes
about 2,560 cycles and both about 5,200, under the specification's limit of
8,000 core cycles. Each collar keeps its macro's pass or fail and first
failing address until the next start, which clears the results of all 11
macros, so no result carries over from one test to the next. The test is
started and read through the TAP. From the start's arrival in the core
until the test ends, every stream port refuses transfers and statistics
reads return SLVERR. The March operations wait until the symbol in flight
and its output have finished, so the tracker is idle while they run.
Memory contents are lost, and traffic resumes at the next slot start on
each stream.

Done and busy reach ``tck`` as a pair (section Clocks), so every Capture-DR
of MBIST_RESULT returns a state that the test held. The interface document
gives the states and the latency (*gypsum-pnt interface*, section JTAG).

A core reset stops a running test and clears done, but leaves the length
and the results as they are until the next start. The TAP's held copy of
done falls four or five rising ``tck`` edges after done, and a capture in
between must not meet the results changing.

Floorplan
---------

The outline is a 4:1 rectangle at 52% utilization, fixed at RTL freeze from
the measured cell area. Macros stand upright in back-to-back pairs with
their pins facing the logic that uses them, flush with the north or south
core edge. The ``rx`` pins lie on the north edge, the ``eq`` and ``soft``
pins on the south edge, and the AXI4-Lite, JTAG, scan, test and reset pins
on the west edge. Signals route on M1 to M7, and M8 and M9 carry power.

Revisions and ECOs
------------------

==========  ========  =====================================================
revision    release   change
==========  ========  =====================================================
1           1.1       first tape-out netlist
2           1.2       ECO 1: DROPS and DISCARDS clear on read; ``ID[7:0]``
                      and the IDCODE version field read 2
2           1.3       ECO 2: the valids fall only at a clock edge (section
                      Resets), and MBIST_RESULT never mixes two states of
                      the memory test (section Test)
==========  ========  =====================================================

A change after layout is made as an ECO on the routed database of the
release before it. That release's RTL, testbench, model, constraints and
flow stay as they are, so that its database can be rebuilt, and the change
lives in patches under ``eco/``. The ECO stage synthesizes the patched RTL
with the flow's own settings, finds the registers whose next state the
change alters, copies their input cones and the new registers into the
routed database, removes the gates that no longer drive anything, places
the new cells with every other cell locked, repairs the touched paths,
routes the touched nets again and then runs the release's own extraction,
fill and stream stages. An output whose logic changes is driven from its
new cone through the buffer beside its pin. The ECO stage repairs hold on
the touched paths with the crossing uncertainty that the ECO gives.

ECO 1 is the clear-on-read change of the interface document (*gypsum-pnt
interface*, section Clear on read). Its synthesized patch holds 8 new
registers and the input cones of 68 changed registers: the 64 counter
bits, ``axil_rdata`` bits 1:0 (the ID revision) and TAP data register bits
29:28 (the IDCODE version). The cones hold 328 gates, and the same 68
registers' cones in release 1.1's synthesized netlist hold 283. The new
registers are scan flops and join 8 of the 16 chains, one each, so the
chains differ by at most 2 flops (0.25%).

The ECO's own bounds follow from that size. The patch's P = 336 cells may at
most double with repair cells, one buffer or delay cell per patch cell, so
at most 672 cells are added. The start's cones of C = 283 gates may come
out with their buffers and delay cells, at most one per gate, so at most
566 cells are removed. The release's threshold-voltage repair may reach
start cells on the touched paths, at most one for every two patch cells
(168). A patch cell has at most four signal pins and every net that it
touches is routed again, so at most 4P = 1,344 nets are rerouted. No start
cell may move, and the ports, pins, outline and clock tree are kept but for
the 8 new registers' clock pins.

ECO 2 starts from release 1.2's routed database and leaves ID and IDCODE at
revision 2. Its synthesized patch holds 4 new registers (the TAP's sampled
and held copies of done and busy), the input cones of 115 changed registers
(the TAP data register bits that capture MBIST_RESULT) and the new logic of
three outputs (``eq_tvalid``, ``axil_bvalid``, ``axil_rvalid``), 404 gates
in all. The same registers' and outputs' cones in release 1.2's synthesized
netlist hold 497 gates. The last stage of each reset synchronizer takes a
new name in the patched netlist and keeps its old one in the layout. The new
registers are scan flops on the ``tck`` tree and join 4 of the 16 chains,
one each, at links between two ``tck`` flops. The ECO stage repairs hold at the ``clk`` and ``clk_axil``
crossings with the constraints' uncertainty plus 25 ps (63 ps from ``clk``
to ``clk_axil``, 68 ps back).

Its bounds follow from that size as ECO 1's do. With P = 408 patch cells at
most 816 cells are added, with C = 497 start gates at most 994 are removed,
at most 204 start cells are resized, and at most 4P = 1,632 nets are
rerouted. A start cell that the repair sizes up may move only where the
larger cell overlaps a neighbour, to the nearest legal site, and the
``[frozen]`` list names it. Every other start cell stays, and the ports,
pins, outline and clock tree are kept but for the 4 new registers' clock
pins.
