====
Runs
====

One row a run that decided something. Slack is setup at SS with 5% OCV and
20 ps uncertainty, by placement estimates with ideal clocks, and hold is at
SS with ideal clocks. Overflow is that of a trial global route of the
placement, without repair, where one was run. Detailed routing and DRC have
not been run yet. Cells are those of the
placed netlist unless the stage is synthesis. Each record names its commit.

=====  ========  ==========================  ========  ========  =========  ========  ====  =========  ========================
Run    Level     Stage reached               WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC   Cells      Record
=====  ========  ==========================  ========  ========  =========  ========  ====  =========  ========================
M1     model     cycle model, four sets      n/a       n/a       n/a        n/a       n/a   n/a        cycle model
S1     lss_part  synthesis, L = 2 and L = 1  -14       n/a       n/a        n/a       n/a   60,055     trial synthesis
S2     cody_lss  synthesis                   0         n/a       n/a        n/a       n/a   60,539     trial synthesis
P1     lss_part  placement                   0         0         -8.7       n/a       n/a   61,652     partition placement
C1     cody_lss  placement, one grant        -255      -52.4     n/a        n/a       n/a   n/a        top placement
C2     cody_lss  placement, two grants       -1,176    -3,117    n/a        n/a       n/a   n/a        top placement
C3     cody_lss  placement, port stations    -589      -235.6    n/a        n/a       n/a   147,539    top placement
C4     cody_lss  placement, crossbar region  -3,313    -7,360    n/a        n/a       n/a   n/a        top placement
C5     cody_lss  region with fan-in logic    -943      -969      n/a        n/a       n/a   147,539    top placement
C6     cody_lss  placement, 156 um column    -221      -40.1     n/a        n/a       n/a   n/a        top placement
C7     cody_lss  and long nets on M4-M7      -176      -16.9     n/a        n/a       n/a   n/a        top placement
C8     cody_lss  and no bank regions         0         0         12.2       131       n/a   127,167    top placement
C9     cody_lss  no channel rows, stations   0         0         12.3       0         n/a   123,764    top placement
U1     cody_lss  mutants, 25 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
K1     both      own checks, one miss fixed  n/a       n/a       n/a        n/a       n/a   n/a        own checks
U2     cody_lss  mutants, 27 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
V1     cody_lss  coverage, 99.6% and 99.2%   n/a       n/a       n/a        n/a       n/a   n/a        coverage
U3     cody_lss  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
U4     lss_part  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
U5     cody_lss  mutants, 28 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
U6     lss_part  mutants, 29 of 30 caught    n/a       n/a       n/a        n/a       n/a   n/a        mutants
V2     both      coverage, 99.56% and 100%   n/a       n/a       n/a        n/a       n/a   n/a        coverage
=====  ========  ==========================  ========  ========  =========  ========  ====  =========  ========================

The synthesis slacks are the synthesis tool's own estimate of the layout.
