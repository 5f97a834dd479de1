Detailed route at 12 threads
============================

The route stage's detailed route took 2 hours at 8 threads and the ECO stage's 1 hour 50 minutes,
which with the rest of the flow and the sign-off makes a run from an empty build folder longer than
a working day's session. The route stage was run again on the fourth run's tree database (RTL
13f30da, 4_cts of flow a53a4f4) with FEC_THREADS=12, in a scratch build folder, while a sign-off and
CI shared the machine.

An earlier attempt ran at 8 threads despite ``-threads 12``, because flow/common.tcl sets the count
from FEC_THREADS; the stage rule in the Makefile now sets FEC_THREADS to the stage's own count.

=========================  ============================  ============================
Detailed route             8 threads (fourth run)        12 threads
=========================  ============================  ============================
after the first pass       23,072 violations, 26:05      23,072 violations, 22:29
after the second pass      2,840 violations, 39:34       2,840 violations, 27:40
peak memory                28.3 GB                       29.6 GB
=========================  ============================  ============================

The progress lines of the first pass (5,080, 9,624, 11,875 and 13,847 violations at 30, 60, 80 and
100%) were the same in both runs. The run was stopped in its third pass, so the routed database was
not compared with the fourth run's, and the ECO stage was not run at 12 threads. The second pass ran
1.43 times faster, on a machine that was not free.

The route and ECO stages now run at 12 threads (STAGE_THREADS_route and STAGE_THREADS_eco in the
Makefile), and the count is part of each stage's stamp.
