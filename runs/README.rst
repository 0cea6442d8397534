====
Runs
====

One row a run that decided something. Slack is setup at SS with 5% OCV and
20 ps uncertainty. Up to placement it is taken by placement estimates with
ideal clocks, and hold is at SS with ideal clocks. R1 gives the layout
tool's estimates after the clock tree. From R2 on, setup and hold are the
sign-off command's figures on its own extraction with propagated clocks,
and hold is the worst over SS, TT and FF. Overflow is that of global
routing (for C8 and C9 a trial global route of the placement, without
repair) and DRC the router's violations. Cells are those of the placed or
routed netlist, taps and macros included, unless the stage is synthesis.
Each record names its commit.

=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================
Run    Level     Stage reached               WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Cells      Record
=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================
M1     model     cycle model, four sets      n/a       n/a       n/a        n/a       n/a     n/a        cycle model
S1     lss_part  synthesis, L = 2 and L = 1  -14       n/a       n/a        n/a       n/a     60,055     trial synthesis
S2     cody_lss  synthesis                   0         n/a       n/a        n/a       n/a     60,539     trial synthesis
P1     lss_part  placement                   0         0         -8.7       n/a       n/a     61,652     partition placement
C1     cody_lss  placement, one grant        -255      -52.4     n/a        n/a       n/a     n/a        top placement
C2     cody_lss  placement, two grants       -1,176    -3,117    n/a        n/a       n/a     n/a        top placement
C3     cody_lss  placement, port stations    -589      -235.6    n/a        n/a       n/a     147,539    top placement
C4     cody_lss  placement, crossbar region  -3,313    -7,360    n/a        n/a       n/a     n/a        top placement
C5     cody_lss  region with fan-in logic    -943      -969      n/a        n/a       n/a     147,539    top placement
C6     cody_lss  placement, 156 um column    -221      -40.1     n/a        n/a       n/a     n/a        top placement
C7     cody_lss  and long nets on M4-M7      -176      -16.9     n/a        n/a       n/a     n/a        top placement
C8     cody_lss  and no bank regions         0         0         12.2       131       n/a     127,167    top placement
C9     cody_lss  no channel rows, stations   0         0         12.3       0         n/a     123,764    top placement
U1     cody_lss  mutants, 25 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
K1     both      own checks, one miss fixed  n/a       n/a       n/a        n/a       n/a     n/a        own checks
U2     cody_lss  mutants, 27 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
V1     cody_lss  coverage, 99.6% and 99.2%   n/a       n/a       n/a        n/a       n/a     n/a        coverage
U3     cody_lss  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
U4     lss_part  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
U5     cody_lss  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
U6     lss_part  mutants, 29 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
V2     both      coverage, 99.56% and 100%   n/a       n/a       n/a        n/a       n/a     n/a        coverage
R1     lss_part  clock tree, first try       0         0         0          n/a       n/a     n/a        partition route
R2     lss_part  routed, whole sign-off      0         0         +5.3       0         0       67,022     partition route
R3     lss_part  register-file straps        0         0         +5.0       0         0       66,837     partition route
R4     lss_part  repairs keep Vt             0         0         +5.6       0         0       67,151     partition route
R5     lss_part  routed, whole sign-off      +13.4     0         +3.5       0         0       67,195     partition route
T1     cody_lss  route, first trial          -127      -23.9     -9.5       32        75,083  n/a        top route
T2     cody_lss  route, room for router      -222      -25.5     -11.1      162       42      n/a        top route
T3     cody_lss  routed, committed flow      -169      -36.9     -2.4       3,507     2,938   151,448    top route
=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================

The synthesis slacks are the synthesis tool's own estimate of the layout.
