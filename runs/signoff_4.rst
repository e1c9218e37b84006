Sign-off run 4
==============

The full sign-off, ``make signoff SIGNOFF_FLAGS=--record``, ran on the layout
of run ``closure 3`` (``closure_1.rst``) after the own checks had passed. The
kernel stopped it for want of memory after 35 minutes, at 20 GB, in its DRC
and LVS steps, while an RTL synthesis and bench runs of the ECO revision went
on beside it. Every check that finished passed: lock, design, size, bench,
structure, antenna, grid, coverage, crossings, equiv, placement, macros,
mutants, gatesim, electrical, parasitics, slack, corners and power. IR drop,
rtl, DRC, LVS, routing, clocks, constraints, goals and the verdict are
missing. Sign-off run 5 repeated it alone with ``-j 8``.
