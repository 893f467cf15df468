top-place-1: unit fences around the ingress and egress
======================================================

The first placement of the top fenced the whole ingress at the west pins and
the whole egress at the east pins. Their logic has no unit name after flat
synthesis, so most of it was placed by its connections, across the banks, far
from the fenced registers.

From ``build/crake_oce/reports/func_figures.rpt``::

    setup_worst_slack_ss_ps  -1571.8
    setup_tns_ps             -1154300.3
    cells                    74102
    utilization_pct          67.2

Global routing overflowed by about 150,000 tracks, and repair more than
doubled the cell count. The fences were then limited to the port registers
and each row's repeaters (top-place-2).
