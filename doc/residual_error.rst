Residual error by pass
======================

The last pass of a symbol feeds the re-equalizer while its own statistics are
still being accumulated, so the output of an N-iteration symbol is
compensated with C(N-1). The last solve's C(N) is used only as C(0) of the
next symbol. This section gives the error that remains in Z after each pass,
and what an extra output-only pass with C(N) would remove, for the workload
signal. The figures were produced by ``model/residual_study.py`` with its
default arguments (seed 101, eight slots) and are rerun with
``python3 model/residual_study.py --iter I``.

Signal and measures
-------------------

The study uses the signal source of the vector generator with the settings
of the workload case: 16-QAM, grid at -9 dBFS, channel estimate at -6 dBFS,
25 dB SNR on each stream, a common phase that walks by 3 degrees rms from
symbol to symbol, and adjacent-carrier terms ``|J[+-1]|`` between 0.03 and 0.1
of ``J[0]``. The channel estimate of a slot holds the common phase of its
symbol 2, as a DMRS-based estimate would. Slot 0 is the workload case itself.
The coefficients are carried through all eight slots, and slot 0 is left out
of the averages because its first symbol starts from the identity.

The ideal value of Z is ``H x``, with H the channel estimate before its
estimation error and x the transmitted symbol. Every figure is an energy
ratio over both streams and all subcarriers, averaged over the symbols.

=======================  ===================================================================
measure                  definition
=======================  ===================================================================
Z EVM                    error of the bit-exact Z against ``H x``
noise-free error         the same coefficients applied in floating point to the grid before
                         AWGN and quantization, against ``H x``
rms CPE                  rms of the common phase of the noise-free Z against ``H x``
complex gain error       the part of the noise-free error that one complex factor removes
output EVM               error of ``xo`` against ``go x``
=======================  ===================================================================

The row "gain only" scales the grid by the 3 dB level difference and applies
no phase-noise compensation. It shows the impairment that the tracker faces.

Results at three iterations
---------------------------

Slots 1 to 7, 98 symbols, ``CTRL.ITER`` 0 (N = 3):

=========================  ==========  ================  =========  ==================  ==========
compensation               Z EVM (dB)  noise-free (dB)   rms CPE    complex gain (dB)   output EVM
                                                         (deg)                          (dB)
=========================  ==========  ================  =========  ==================  ==========
gain only                  -15.67      -16.21            6.46       -18.97
pass 1, C(0)               -19.63      -21.64            4.25       -22.29
pass 2, C(1)               -23.28      -31.95            0.11       -32.84
pass 3, C(2), output       -23.27      -31.94            0.10       -32.84              -24.38
output-only pass, C(3)     -23.27      -31.94            0.10       -32.84              -24.38
=========================  ==========  ================  =========  ==================  ==========

The first pass uses the coefficients of the previous symbol, whose common
phase lags by one symbol of phase walk. The first solve removes that lag, and
from pass 2 on the error stays at -32 dB. Pass 3 and an output-only fourth
pass differ by less than 0.01 dB in every measure, so the fourth pass would
gain nothing measurable on this signal. The output EVM is set by the AWGN.

The remaining -32 dB is almost entirely a gain error of about 2.3% in
magnitude, with under 0.2 degrees of phase. The diagonal loading
(``R0 >> 6``) accounts for 1.5% of it, because the solve converges to a gain
of 64/65 of the least-squares value. The rest is the usual attenuation from
AWGN in Z, which adds to R0 but not to the cross-correlation, and from wrong
soft symbols.

Results by symbol
-----------------

Noise-free error and output EVM in dB, slots 1 to 7, N = 3:

======  ======  ======  ================  =============  ======================
symbol  pass 1  pass 3  output-only pass  output pass 3  output output-only pass
======  ======  ======  ================  =============  ======================
0       -14.83  -31.84  -31.84            -24.24         -24.24
1       -21.37  -32.14  -32.14            -24.43         -24.43
2       -24.49  -32.42  -32.42            -24.29         -24.29
3       -22.56  -31.89  -31.88            -24.32         -24.32
4       -24.35  -31.52  -31.52            -24.22         -24.22
5       -24.03  -31.99  -31.98            -24.43         -24.43
6       -23.97  -32.11  -32.11            -24.43         -24.43
7       -24.39  -31.39  -31.39            -24.19         -24.19
8       -22.02  -32.13  -32.13            -24.46         -24.46
9       -24.93  -31.92  -31.92            -24.44         -24.44
10      -21.69  -31.45  -31.44            -24.38         -24.38
11      -25.44  -32.34  -32.35            -24.66         -24.66
12      -20.83  -31.93  -31.93            -24.50         -24.50
13      -23.85  -32.23  -32.23            -24.39         -24.39
======  ======  ======  ================  =============  ======================

Symbol 0 has the largest first-pass error, because its C(0) was solved
against the previous slot's channel estimate, whose phase reference differs.
The output is flat across the slot. The first symbol after a restart
(slot 0, symbol 0) starts from the identity, which lacks the 3 dB level
difference, and its first pass has a noise-free error of -10.58 dB. After one
solve it reaches -31.12 dB, and its output EVM is -25.34 dB with C(2) and
with C(3) alike.

Fewer iterations
----------------

Slots 1 to 7, by ``CTRL.ITER``:

====  =================  =========================  ==========================
N     output uses        output EVM (dB)            with an output-only pass
                                                    (dB)
====  =================  =========================  ==========================
3     C(2)               -24.38                     -24.38
2     C(1)               -24.38                     -24.38
1     C(0)               -20.08                     -24.38
====  =================  =========================  ==========================

With two iterations, as at four multipliers, the output is as good as with
three. With one iteration the output carries the previous symbol's
coefficients and loses 4.3 dB, which an output-only pass would recover.
