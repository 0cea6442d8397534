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
T11's and T12's figures come from the sign-off command's slack check alone,
since no whole sign-off run of either was made. Each record names its commit.

=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================
Run    Level     Stage reached               WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Cells      Record
=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================
M1     model     cycle model, four sets      n/a       n/a       n/a        n/a       n/a     n/a        cycle model
M2     model     held taps, 3 candidates     n/a       n/a       n/a        n/a       n/a     n/a        cycle model
S3     lss_part  synthesis, held taps        +5        n/a       n/a        n/a       n/a     58,551     held taps
U7     lss_part  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        held taps
B1     cody_lss  testbench, four pose sets   n/a       n/a       n/a        n/a       n/a     n/a        cycle model
U8     cody_lss  mutants, 27 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        held taps
B2     cody_lss  testbench with held taps    n/a       n/a       n/a        n/a       n/a     n/a        cycle model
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
U9     lss_part  mutants, held taps, 29/30   n/a       n/a       n/a        n/a       n/a     n/a        mutants
U10    cody_lss  mutants, held taps, 27/30   n/a       n/a       n/a        n/a       n/a     n/a        mutants
V2     both      coverage, 99.56% and 100%   n/a       n/a       n/a        n/a       n/a     n/a        coverage
U11    lss_part  mutants, 29 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
U12    lss_part  mutants, 30 of 30 caught    n/a       n/a       n/a        n/a       n/a     n/a        mutants
V3     lss_part  coverage, 100% and 100%     n/a       n/a       n/a        n/a       n/a     n/a        coverage
R1     lss_part  clock tree, first try       0         0         0          n/a       n/a     n/a        partition route
R2     lss_part  routed, whole sign-off      0         0         +5.3       0         0       67,022     partition route
R3     lss_part  register-file straps        0         0         +5.0       0         0       66,837     partition route
R4     lss_part  repairs keep Vt             0         0         +5.6       0         0       67,151     partition route
R5     lss_part  routed, whole sign-off      +13.4     0         +3.5       0         0       67,195     partition route
R6     lss_part  signed off (SIGNOFF PASS)   +13.8     0         +3.1       0         0       65,590     partition route
T1     cody_lss  route, first trial          -127      -23.9     -9.5       32        75,083  n/a        top route
T2     cody_lss  route, room for router      -222      -25.5     -11.1      162       42      n/a        top route
T3     cody_lss  routed, committed flow      -169      -36.9     -2.4       3,507     2,938   151,448    top route
T4     cody_lss  memory leaves, clk balance  -77.0     -4.315    -7.4       102       42      n/a        top route
T5     cody_lss  no hold repair at GR        -48.0     -0.55     -14.3      78        9,467   n/a        top route
T6     cody_lss  T5 and new M8/M9 straps     n/a       n/a       n/a        121       16,343  n/a        top route
T7     cody_lss  new straps, density 0.65    n/a       n/a       n/a        157       12,200  n/a        top route
T8     cody_lss  density 0.60, ECO stage     -3.1      -0.012    +5.1       43        4       110,050    top route
R7     lss_part  halo 1 um, drop check only  n/a       n/a       n/a        n/a       0       n/a        partition route
R8     lss_part  held taps, whole sign-off   +16.7     0         +4.9       12        0       69,037     partition route
T9     cody_lss  cut pins, bank gap          -74.8     -1.906    +7.7       44        0       111,103    top route
T9b    cody_lss  no cross-clock GR hold      n/a       n/a       n/a        123       0       107,334    top route
T10    cody_lss  held-tap partition (R8)     n/a       n/a       n/a        30        0       105,842    top route
R9     lss_part  M5 at 2.7 um, whole run     +16.5     0         +4.6       26        0       68,011     partition route
T11    cody_lss  top on R9, slack check      -0.38     -0.001    +7.6       44        0       n/a        top route
T12    cody_lss  no port hold at GR, slack   -0.097    -0.000    +5.7       39        0       108,615    top route
T13    cody_lss  ECO setup margin 3 ps       +7.5      0         +4.3       39        0       108,616    top route
R10    lss_part  check derates, whole run    +17.9     0         +6.1       28        0       67,788     check derates
B3     cody_lss  testbench, frame starts     n/a       n/a       n/a        n/a       n/a     n/a        check derates
T14    cody_lss  check derates, trim stage   +9.8      0         +8.4       39        0       114,094    check derates
H1     cody_lss  hand-off views read back    -88.6     n/a       +10.1      n/a       n/a     n/a        hand-off
H2     cody_lss  hand-off views read back    -11.4     n/a       +10.1      n/a       n/a     n/a        hand-off
H3     cody_lss  hand-off of T10             n/a       n/a       n/a        n/a       n/a     n/a        hand-off
H4     cody_lss  hand-off of T11             -8.5      n/a       +8.3       n/a       n/a     n/a        hand-off
H5     cody_lss  hand-off of T13             +4.8      n/a       +4.6       n/a       n/a     n/a        hand-off
H6     cody_lss  hand-off of T14             +5.0      n/a       +9.0       n/a       n/a     n/a        hand-off
C1     both      CI, one make run, stopped   n/a       n/a       n/a        n/a       n/a     n/a        CI runs
C2     both      CI after three fixes        +7.5      0         +4.3       n/a       0       n/a        CI runs
CI3    both      CI of 47cc859, stopped      n/a       n/a       n/a        n/a       n/a     n/a        CI runs
=====  ========  ==========================  ========  ========  =========  ========  ======  =========  ========================

The synthesis slacks are the synthesis tool's own estimate of the layout.
T4's slack is the sign-off command's (a run of its slack check alone); T5's
is the layout tool's extraction of its route with violations, and T8's the
layout tool's extraction after the ECO stage, until its whole sign-off run
gives its own (top route record). H1, H2 and H4 give the timer's read-back
of the hand-off views with the partitions by their timing views, H1 and H2
of two later top layouts whose flow runs have no rows yet, and H4 of T11
from the flow's extraction, not the sign-off command's.
