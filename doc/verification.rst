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
