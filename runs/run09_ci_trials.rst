Run 09: CI trials from a clean clone
====================================

The CI script (``.ci/run``, then ``make ci``) was run three times in a fresh
clone with an empty build folder and an empty HOME, at commits 5d158cd,
124e383 and 95f060e, to find what would stop a landing.

================================  =================  =================  =================
step                              5d158cd            124e383            95f060e
================================  =================  =================  =================
function (lock, design, bench,    pass, 324 s        error: two         pass, 326 s
mutants 28 of 30, 18 of 20)                          pending lists
unit tests                        pass, 4 min        pass, 4 min        pass, 4 min
flow through placement            pass, 273 s        pass, 171 s        pass, 178 s
stage slack against pending       fail: no list      pass               pass
floorplan check and its test      pass               test fail          pass
early (sdc, constrained,          pass, 503 s        error: two         pass, 364 s
exceptions, taps)                                    pending lists
equivalence                       exit 2 after       pass, 24 s         pass, 32 s
                                  900 s
placed WNS func and mbist (SS)    -83.7 ps           -66.6 ps           -66.6 ps
================================  =================  =================  =================

The last trial ended with ``ci: 12 passed, 0 failed`` in about 30 minutes.

Causes and fixes. The stage check had no ``signoff/pending`` to read, so the
placed slack rows were written. The sign-off command refuses two lists of
open items, and the bench's ``tb/pending`` was empty, so it was removed. The
equivalence check found no relation between the registers without the
synthesis stage records; synthesis now keeps them as hints, and the proof
takes 24 s. The floorplan check's test expected a chain one flop shorter to
show as a balance fault, but with chains of 2,748 and 2,749 flops it shows
as a scan flop left off the chains, which the check reports under chain
cover; the test now expects that.
