.. ============================================================================
.. r24_equiv_attempts.rst   attempts at the equivalence item of layout r24
.. ============================================================================

==============================================
r24: attempts at the sign-off equivalence item
==============================================

1 Item
======

On the ECO's layout r24 (release 1.2), the sign-off command's equivalence
check compares the routed netlist with the patched RTL's netlist, which the
frozen synthesis script builds (``make eco-synth``). It leaves 12 of 16,383
registers undecided: encoder parity bits 66, 67, 74 and 75 of lanes 1 to 3
in both subchannels. The check stops at a fixed limit of 50,000 conflicts,
and an undecided point fails it. The item stands in ``signoff/pending`` as a
limit of the command. The project's equivalence (``make log-eco-checks``)
proves the whole ECO netlist equal to the patched RTL, these registers
included.

The ECO keeps release 1.1's encoder, whose parity bits are trees of XOR,
XNOR, full-adder and AO32 cells with inverters, over 42 to 65 inputs. The patched RTL's
synthesis, deterministic but global, builds the cones of all 128 parity
registers of the encoder anew, although the change is confined to the
error logs (section 4). It proves 116 of them. For the other 12, the two
trees share about three quarters of their gates' functions (section 3) and
group the remaining inputs otherwise. Proving such a pair of cones alone
takes ABC's SAT solver 235,732 to 11,824,655 conflicts, against at most
83,239 for each of the 116 (section 5).

2 Attempts
==========

Each attempt ran the equivalence check alone (``signoff run
signoff/buddleia_ecc_log_overflow.toml --only equiv --out DIR``) on layout
r24 with the command's version 1.6d, unless the table says otherwise.

==  ==============================================================  ======  ==================
#   Attempt                                                         Time    Result
==  ==============================================================  ======  ==================
1   As configured, in the recorded run of release 1.2               897 s   12 undecided
2   ``patience = 10``, which multiplies every time-out              --      12 undecided
3   Two other formulations of the RTL patch, each synthesized and   --      the same spread of
    compared with the 1.1 netlist; the encoder cones moved alike            encoder cones
4   As configured, again, on commit 656bfae, after the release       411 s   12 undecided
5   A synthesis of the patched RTL told to build every operator     464 s   12 undecided
    as release 1.1's synthesis did (46 of 46 so built), as
    ``files.synth`` of a scratch copy of the configuration
6   As configured, again, on commit fa11cf3, with the command       456 s   the same 12
    unchanged since attempt 4                                               undecided
7   As configured, again, on commit cc88abb, with the command       426 s   the same 12
    still unchanged                                                         undecided
8   As configured, again, on commit 47373b6, with the command       372 s   the same 12
    still 1.6d                                                              undecided
9   As configured, again, on commit daa32fe, with the command       430 s   the same 12
    still 1.6d, on r24 rebuilt from an empty build folder                   undecided
10  In the recorded run of release 1.4, in a clean checkout of      1110 s  the same 12
    commit 7f1019a, on r24 rebuilt unchanged, beside other runs             undecided
==  ==============================================================  ======  ==================

The whole sign-off run of ``make signoff`` in a clean checkout of commit
098f6ce, which rebuilt r24's final DEF unchanged, left the same 12
registers undecided (906 s).

Attempt 5 first ran the frozen synthesis script on release 1.1's RTL with
the record of its operators written beside the netlist, which came out
byte for byte equal to release 1.1's netlist, and then built the patched
RTL from that record. ``tools/README.rst`` names the options. All 46
operators of the record were built as recorded, and the same 12 registers
stayed undecided, so the parity trees did not come out as release 1.1's.
The build does not use the record, and the configuration still names the
frozen script's netlist.

The remaining routes change what is judged: a synthesis of the patched RTL
by other settings than the frozen script's, or an ECO that also rebuilds
the 12 encoder cones as the new synthesis has them, which would add cells
and wires far from the change. Neither was taken. The item stays open in
``signoff/pending`` with its reason starting ``tool:``, release 1.2 is not
signed off, and release 1.1 stays the signed-off release.

3 The cost of rebuilding the cones
==================================

``make equiv-cones`` (``scripts/cone_twins.py``) measures the second route.
For each undecided register it takes the cone of gates in front of its D
pin in the ECO's netlist and in the patched RTL's synthesis, simulates both
on 256 random words at the registers, memories and ports, and counts the
gate outputs of one cone whose function (or its complement) appears
nowhere in the other netlist's cones of the same encoder lane. It fails if
the two cones of a register compute different functions, and on a points
file that it can't read (``make test-cone-twins``, in CI, shows both).

The run below, on the commit that adds the levels column, read the ECO
netlist of layout r24 (final DEF c2e8689770168d78), the netlist of ``make
eco-synth``, and the points list of attempt 6, which equals those of
attempts 1 and 4.

=========================================  ======  =======  ======  =========  =======
Register                                   ECO     no twin  levels  synthesis  no twin
=========================================  ======  =======  ======  =========  =======
``u_sub_a.g_encode[2]`` codeword[66]       144     40       2-7     135        43
``u_sub_a.g_encode[2]`` codeword[74]       149     40       2-7     142        44
``u_sub_a.g_encode[3]`` codeword[66]       150     37       2-8     142        33
``u_sub_a.g_encode[3]`` codeword[67]       162     43       2-8     166        46
``u_sub_a.g_encode[3]`` codeword[74]       152     39       2-8     145        34
``u_sub_a.g_encode[3]`` codeword[75]       158     43       2-8     163        45
``u_sub_b.g_encode[1]`` codeword[66]       140     42       1-7     126        36
``u_sub_b.g_encode[1]`` codeword[74]       139     42       1-7     132        38
``u_sub_b.g_encode[2]`` codeword[66]       142     37       1-7     128        34
``u_sub_b.g_encode[2]`` codeword[74]       144     37       1-7     133        35
``u_sub_b.g_encode[3]`` codeword[67]       175     36       2-7     174        46
``u_sub_b.g_encode[3]`` codeword[75]       171     35       2-7     171        45
=========================================  ======  =======  ======  =========  =======

The two cones of each register compute the same function on every pattern.
About a quarter of each cone has no twin on the other side. The levels
column gives, for the ECO's gates without a twin, how many gates lie at
least between each of them and the register's D pin (level 0): they lie
one or two to seven or eight levels before the register, among gates that
have twins, and only the gate that drives D has a twin in every cone. So
no small edit at the top of the trees gives the check the points that it
lacks. Across the 12 cones (866 cells in the ECO, 833 in the synthesis),
rebuilding them as the synthesis has them would add 247 cells and remove
135, of the 244 without a twin, that load only these cones. The ECO's
bounds are 100 cells added and 40 removed, and it adds 25 and removes 16 in
r24, so this route would break both bounds by more than twice, besides
moving logic far from the change. It stays untaken.

4 Why no formulation of the patch keeps the encoder
===================================================

Attempt 3 found the encoder cones moved alike under two other formulations
of the RTL patch. ``make synth-perturb`` asks whether any change of the
error log's logic leaves them: it applies each patch of
``tests/cases/synth_perturb`` to release 1.1's RTL, synthesizes the result
with the frozen script, and holds the netlist to release 1.1's synthesis,
byte for byte or, where it differs, by ``scripts/cone_twins.py`` over all
640 registers of the eight encode lanes. The ECO's patched RTL is held to
it too. The run below is that of the commit that adds the target, whose
RTL, synthesis script and patched netlist are those of release 1.2:

==============  ===============================================  ==============================
Case            Change of the error log                          Encoder registers whose cones
                                                                 changed form
==============  ===============================================  ==============================
rename          ``log_clk`` renamed, no logic changed            none: 1.1's netlist, byte for
                                                                 byte
status_bit      LOG_STATUS bit 25 reads ``line_logged``          128 of 640
flag            a flag set by a line that finds the log full,    128 of 640
                beside 1.1's capture
ECO patch       the change of release 1.2                        128 of 640
==============  ===============================================  ==============================

In the three cases that change logic, the 128 registers are the same (the
SHA-256 of their sorted names is 887c460058718207 each time): all 16 parity
bits, codeword[64] to codeword[79], of all eight encode lanes. The
synthesis thus builds every parity tree of the encoder anew on any change
of logic anywhere in the error log, however small, while a change of names
alone leaves the netlist as it was. No formulation of the patch can keep
release 1.1's parity trees, and with them the points that the sign-off
equivalence would match; of the 128 registers that move, it proves 116 and
leaves the 12 of the table in section 2 undecided.

Release 1.4 changed the target: its cases now apply to the patched RTL,
which release 1.4's synthesis builds with the units kept, and the netlists
are compared unit by unit (specification, section 14.6). With the units
kept, every case leaves the encode lanes' netlists as they were, but the
subchannel's own logic, which holds the error log, is built anew, and with
it the cones of 16 encoder registers in three of the four cases. The layouts of releases 1.1 and 1.2 keep the flat synthesis, so this
does not bear on the item above.

5 The conflicts that the cones need
===================================

``make equiv-conflicts`` (``scripts/cone_miter.py``) measures how hard each
parity register's proof is. For each of the 128 parity registers of the
encoder it joins the register's cone in the ECO's netlist and in the
patched RTL's synthesis into one miter, whose inputs are the register,
memory and port outputs that the cones read, and lets ABC's SAT solver
(``&sat``), which the sign-off equivalence runs too, prove the miter's
output constant 0. A single proof runs with a limit of 40 million
conflicts and 2,400 s. The script fails if a register is missing, if the
solver finds an input on which the cones differ, if a proof stays open, or
if it can't read the solver's report, and ``make test-cone-miter`` (in
``make ci``) shows it failing on a tree that leaves out a register, on a
proof cut off at one conflict and on an unreadable points line.

The run below, on the commit that adds the target, read the ECO netlist of
layout r24 (final DEF c2e8689770168d78) and the netlist of ``make
eco-synth``. It took 12 minutes on 8 threads, and all 128 proofs held. The column ``alone`` gives the inputs that only the ECO's
cone, or only the synthesis's, reads, whose terms therefore cancel in it.

=========================================  ======  =======  ====  ===========
Register                                   inputs  alone    AND   conflicts
=========================================  ======  =======  ====  ===========
``u_sub_a.g_encode[2]`` codeword[66]       62      3 / 0    604     2,476,560
``u_sub_a.g_encode[2]`` codeword[74]       63      2 / 0    631     4,595,690
``u_sub_a.g_encode[3]`` codeword[66]       62      0 / 0    598       619,980
``u_sub_a.g_encode[3]`` codeword[67]       65      1 / 1    749    11,824,655
``u_sub_a.g_encode[3]`` codeword[74]       63      0 / 0    625       235,732
``u_sub_a.g_encode[3]`` codeword[75]       65      1 / 2    735     7,628,876
``u_sub_b.g_encode[1]`` codeword[66]       60      2 / 1    579       736,004
``u_sub_b.g_encode[1]`` codeword[74]       61      2 / 2    601     1,742,288
``u_sub_b.g_encode[2]`` codeword[66]       61      2 / 0    586     3,769,196
``u_sub_b.g_encode[2]`` codeword[74]       62      1 / 1    612     1,869,901
``u_sub_b.g_encode[3]`` codeword[67]       65      1 / 0    769     1,950,010
``u_sub_b.g_encode[3]`` codeword[75]       65      1 / 0    747     2,033,908
=========================================  ======  =======  ====  ===========

The 116 parity registers that the sign-off equivalence proves need at most
83,239 conflicts each in the same run (``u_sub_b.g_encode[1]``
codeword[76]), and all but four of them fewer than the check's 50,000. The
12 that it leaves undecided need 235,732 to 11,824,655, about 5 to 236
times its limit. Inputs that cancel do not set the two groups apart: two
of the 12 have none, while 51 of the 116 have some, up to three on one
side or four on the other. What sets them apart is how differently the two trees group
their inputs, which no setting of the check reaches. The figures are those
of single proofs, without the sweeping of internal points that the check
does first, so they rank the registers rather than give the check's own
count.

