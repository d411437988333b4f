.. ===========================================================================
.. index.rst                    Implementation runs of the cell searcher
.. ===========================================================================

#########
Run table
#########

Every run below was made with the committed scripts on the full-size RTL,
except R4, which ran the back-end scripts on a development netlist. Setup
is at the slow corner (ss, 1.60 V, 100 C) and hold at the fast corner (ff,
1.95 V, -40 C), in the functional mode with 5% derates. Placement runs use
placement parasitics, and routed runs the sign-off command's extraction.
DRC is the count of the sign-off deck's markers.

===  =========  =====  =======  ===========  ======  ========  ========  =========  ========  ===  ============  ======
Run  Stage      Lanes  Mapping  Synthesized  Placed  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Std area um2  Record
===  =========  =====  =======  ===========  ======  ========  ========  =========  ========  ===  ============  ======
R1   placement  4      delay    64,849       72,767  +1.656    0         --         0         --   484,637       r01
R2a  placement  4      area     41,932       51,446  -6.266    -316      --         0         --   452,479       r02
R2b  synthesis  3      area     36,763       --      --        --        --         --        --   --            r02
R3   placement  3      delay    55,925       62,708  +2.275    0         --         0         --   428,890       r03
R4   GDS        --     delay    --           --      -0.524    -4.38     +0.071     0         --   242,640       r04
R5   GDS        3      delay    55,925       62,510  +1.651    0         +0.052     0         30   426,288       r05
R6   GDS        3      delay    55,925       62,510  +2.482    0         +0.020     0         0    426,288       r06
R7   global     3      delay    55,925       62,691  +2.530    0         +0.101     168       --   428,991       r07
R8   route      3      delay    55,925       62,831  +0.565    0         +0.095     0         --   430,634       r07
R9   global     3      delay    56,014       62,919  +1.026    0         +0.122     35        --   --            r09
R10  global     3      delay    56,014       63,098  --        --        --         33 reg.   --   --            r09
R11  global     3      delay    56,014       63,098  -1.040    --        -0.011     0         --   --            r09
R12  global     3      delay    56,014       63,101  -1.040    -6.046    -0.011     47        --   --            r12
R13  GDS        3      delay    56,014       63,109  -0.575    -0.575    +0.043     0         0    463,427       r12
R14  ECO        3      delay    56,014       63,109  +0.510    0         +0.075     --        0    469,072       r12
R15  ECO        3      delay    56,014       63,109  +0.326    0         +0.100     --        0    --            r12
R16  ECO        3      delay    56,014       63,109  -1.232    -1.272    +0.075     --        --   --            r16
R17  tree       3      delay    56,014       63,109  +2.071    0         +0.100     --        --   --            r16
R18  route      3      delay    56,006       63,109  --        --        --         --        --   --            r16
R19  ECO        3      delay    56,014       63,109  -0.206    -0.206    +0.079     --        --   --            r16
R20  GDS        3      delay    56,006       63,109  -0.303    -0.303    +0.101     0         0    474,136       r16
R21  ECO        3      delay    56,014       63,109  +0.151    0         +0.101     --        --   --            r16
R22  ECO        3      delay    56,014       63,109  -0.053    -0.053    +0.099     --        --   --            r16
R23  route      3      delay    56,006       63,109  --        --        --         --        --   --            r16
R24  ECO        3      delay    56,006       63,109  -0.146    -0.146    +0.100     --        --   --            r16
R25  tree       3      delay    56,006       63,109  +2.050    0         +0.100     --        --   --            r16
R26  ECO        3      delay    56,006       63,109  --        --        --         --        --   --            r16
R27  tree       3      delay    56,006       63,109  +2.050    0         +0.100     --        --   --            r27
R28  GDS        3      delay    56,006       63,109  +0.645    0         +0.073     0         0    468,750       r27
R29  ECO        3      delay    56,006       63,109  +0.643    0         +0.100     --        0    --            r27
R30  ECO        3      delay    56,006       63,109  +0.643    0         +0.100     --        0    --            r30
R31  ECO        3      delay    56,006       63,109  +0.643    0         +0.100     --        0    --            r30
R32  GDS        3      delay    56,006       63,109  +0.660    0         +0.100     0         667  467,940       r30
R33  GDS        3      delay    56,006       63,109  +0.620    0         +0.099     0         0    468,430       r30
R34  GDS        3      delay    56,006       63,109  +0.620    0         +0.099     0         0    468,430       r30
R35  sign-off   3      delay    56,006       63,109  +0.620    0         +0.099     --        0    468,430       r35
R36  route      3      delay    56,006       63,109  --        --        --         --        --   --            r37
R37  GDS        3      delay    56,006       63,109  +0.620    0         +0.099     0         --   --            r37
R38  sign-off   3      delay    56,006       63,109  +0.620    0         +0.099     --        0    468,430       r37
R39  sign-off   3      delay    56,006       63,109  +0.620    0         +0.099     --        0    468,430       r37
R40  route      3      delay    58,116       65,419  +0.080    0         -0.182     0         0    --            r40
R40  ECO        3      delay    58,116       --      -0.308    -0.426    +0.101     --        --   --            r40
R41  route      3      delay    58,116       64,895  +0.911    0         +0.034     0         0    --            r41
R41  GDS        3      delay    58,116       64,895  +0.939    0         +0.092     0         0    472,213       r41
R41  sign-off   3      delay    58,116       64,895  +0.907    0         +0.093     --        0    472,314       r41
R42  route      3      delay    57,140       64,193  -1.507    -2.487    -0.140     0         0    --            r42
R42  ECO        3      delay    57,140       64,193  +0.223    0         +0.099     --        0    --            r42
R42  sign-off   3      delay    57,140       64,193  +0.223    0         +0.099     --        0    475,345       r42
R43  route      3      delay    57,777       64,901  +0.488    0         -0.023     0         0    --            r43
R43  ECO        3      delay    57,777       64,901  +0.612    0         +0.102     --        0    --            r43
R43  sign-off   3      delay    57,777       64,901  +0.612    0         +0.102     --        0    475,464       r43
R44  sign-off   3      delay    57,777       64,901  +0.607    0         +0.102     --        0    475,464       r43
===  =========  =====  =======  ===========  ======  ========  ========  =========  ========  ===  ============  ======

Standard-cell area is the design area that placement reports less the
1,525,728 um2 of the eight macros, with taps and repair buffers included
(for R4 the sign-off's cell area). R1 to R3 used the planning outline of
2,090 x 1,390 um, and R5 and R6 the frozen outline of 2,066.78 x 1,379.04
um. R7 and R8 used the 3:2 die of 2,091.7 x 1,394.5 um, and their WNS and
hold are the flow's own estimates (R7 after the clock tree, R8 after repair
at global routing); R8's DRC column is the router's count of 0, not the
deck's. R9 is the first run of the refined RTL; its WNS and hold are the
routing stage's own figures at global routing (hold at the slow corner),
and its overflow that of the full reroute after repair, which stopped the
run. R10's overflow is that of the first global route (33 regions). R11
(variant a, east channel of 100 um) and R12 give the first global route's
estimate before repair (hold at the fast corner); R11 stopped inside
repair, and R12's overflow is that of the full route after repair. R13 is
the release run, ``make signoff`` from a clean checkout of commit 28c3ecc;
its WNS, TNS, hold and DRC are the sign-off command's and its area the
sign-off's cell area of the final database. R14 is one ECO round on R13's
routed database (commit 921980d), with the figures of its sign-off; R15 a
second round on R14's database, with the figures of the ECO stage's own
extraction (no sign-off).
R16, R19, R21 and R22 are ECO rounds outside make (R16 and R19 on R13's
routed database, R21 on R19's result, R22 on R21's), with the figures of
the ECO stage's own extraction; their synthesized count is R13's. R17 is
the tree stage alone on R13's placement, with its own estimates. R18
(commit 7273e54) and R23 (commit 92c1310) were clean runs stopped in their
routing stage when a trial showed a flaw in their ECO stage. R20 is ``make
signoff`` from a clean checkout of commit 6eca592, with the sign-off
command's figures. R24 is the clean run at commit 93152a4, started after
R22 and stopped in its third ECO round; its row gives the ECO stage's own
figures after round 2 (14 pins over). R25 is the tree
stage of commit 89a117c on R20's placement (estimates), and R26 one ECO
round's repair on R20's routed database, stopped before routing. R27 is the
tree stage of commit 721a38c on R20's placement (estimates). R28 is ``make
signoff`` from a clean checkout of commit 0ba7097, with the sign-off
command's figures. R29 is two ECO rounds on R28's ECO result
outside make, with the figures of the ECO stage's own extraction (2 slew
pins left).

R30 and R31 are one ECO round each on R29's result outside make, with the
figures of the ECO stage's own extraction (2 and 0 slew pins left). R32 is
``make signoff`` from a clean checkout of commit a8c3468, with the sign-off
command's figures (SIGNOFF FAIL; its 667 DRC markers, 307 of them
nwell.2a and 160 nwell.1, lie on 40 cells put back with the wrong
orientation). R33 is ``make signoff`` in
R32's checkout and build folder after a fast-forward to commit f5a9c7d,
which reran the ECO stage and everything after it on R32's routed
database; its figures are the sign-off command's (SIGNOFF PASS). R34 is
``make signoff`` from a clean checkout of commit c5788a1 with an empty
build folder, in one call, with the sign-off command's figures (SIGNOFF
PASS, and all 14 own checks pass); its final layout is byte for byte R33's.
R34 is the closing run. R35 is the sign-off command with ``--release`` in
the three modes of commit 98d7c43 on R34's final database, after that
commit's final stage and hand-off views were run again on it (the final
database came out byte for byte R34's), with the sign-off command's
figures.
R36 is ``make signoff`` from a clean checkout of commit d1b8dca, stopped in
its routing stage. R37 is ``make signoff SIGNOFF_ARGS="--release --record"``
from a clean checkout of commit 2c0b96e, which built every stage (its
figures are the final stage's own) and ran the own checks, while the
sign-off command refused the two options together. R38 is the sign-off
command with ``--record`` on R37's build, and R39 the sign-off command with
``--release`` on the same build against R38's record (SIGNOFF PASS), each
with its figures.
R40 is ``make final gds views`` in the working checkout on the RTL of commit
67d25e0 (the mended reset crossings) with an empty build folder; its row
gives the routing stage's own figures after repair at global routing
(setup at ss, hold at ff), and its DRC column is the router's count; the
second row gives the ECO stage's own figures after its second round. R40's
ECO stage stopped with a segmentation fault of OpenROAD in its third
round.
R41 is the layout of the same RTL with the pocket north of ``u_eng_ram3``
closed to logic, in the working checkout on R40's synthesized netlist. Its
first row gives the routing stage's own figures after repair at global
routing, the second the sign-off command's figures on its first final
database (SIGNOFF FAIL on three slew pins), and the third ``RUN_NAME=R41
make signoff SIGNOFF_ARGS=--record`` after the ``eco_clock`` stage of
commit fdcf36c (SIGNOFF PASS, and all 19 own checks pass).
R42 is ``RUN_NAME=R42 make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit c31b458 (``STATUS.BUSY`` after an APB reset) with an
empty build folder. Its first row gives the routing stage's own figures
after repair on the global routes, where the stage later stopped in its
antenna round; the stage was resumed from its detailed-routing checkpoint
with the tie step of commit b5b1ddf. The second row gives the ECO stage's
own figures after its second round, and the third the sign-off command's
(SIGNOFF PASS, and all 20 own checks pass).
R43 is ``RUN_NAME=R43 make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit d3ee9b5 (the core reset's end after an APB reset) with
an empty build folder, every stage in one call. Its rows give the routing
stage's own figures after repair on the global routes, the ECO stage's
after its second round, and the sign-off command's (SIGNOFF FAIL on the
clock slew of three flip-flop clock pins, and all 20 own checks pass).
R44 is the same command in a checkout of commit 3f2fb19 whose build folder
held R43's stages, so that only the ``eco_leaf`` stage and the later ones
ran (SIGNOFF PASS, and all 22 own checks pass).

The file ``signoff.csv`` in this folder holds the main figures of run R44.
It is written by ``signoff run signoff/cell_searcher.toml --record``, and the
sign-off's record check compares every later run with it.
