top-gates-1: clock gates moved to their registers
=================================================

In top-final-5 the placer left 41 of the 124 clock gates more than 20 um
from the mean place of the registers that each one clocks, up to 119 um.
This trial moved the gates there after global placement and before
legalization, on the layout of top-final-5 otherwise.

* All 124 gates moved: 4 of 124 stayed beyond 20 um after legalization
  (the configuration requests, whose registers sit on both sides of the
  partitions' edge band), median 7.2 um. The tree builder then put the
  top's registers 0.169 ns after the partitions' at the slow corner at the
  clock stage, against 0.03 ns before the partitions in top-final-5, and
  the global route overflowed by one track on one gcell edge beside a
  partition's east edge after 826 hold cells were added.
* Gates beyond 20 um only (120 of them at global placement): routed
  clean, but on the sign-off extraction of the routed top the top's
  registers arrived 0.193 ns after the partitions' at the slow corner
  (2.582 against 2.390 ns), at the flat check's bound of 0.20 ns.

Neither was taken. The gates stay where the placer puts them, and the
gated branches of top-final-5 arrive within 0.024 ns of the free ones.
