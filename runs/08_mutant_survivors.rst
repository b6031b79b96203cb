Run 8: mutant survivors
=======================

Sign-off's mutants check on the RTL of commit 083d12c with the bench of
commit 1f4957e: 29 of 30 mutants caught over all modules and 18 of 20 in the
control logic, against bars of 85% and 70%. The first draw on the same RTL
had left four survivors. Each got a test written from the specification, or
a reason why no port can show it.

======  ====================================================  =====================================
number  mutant                                                outcome
======  ====================================================  =====================================
12      the ring clock mux's ``test_mode`` stuck at 0         caught by the new ``test=test_mode``
                                                              run (605 errors)
27      bit 1 of the buffers' low-water row stuck at 0        survives
95      the window's line accept stuck at 1 for its step      survives
100     bit 1 of the March element's reset value inverted     survives
102     the writer's row count (a new draw)                   caught by the ``firstbeat`` stripe
                                                              of ``test=malformed``
======  ====================================================  =====================================

* 27: a lower low-water row only makes the writer wait longer for a buffer,
  so it can never overwrite a row in use. A stress case (``tall``: stripes
  of 28 to 40 rows at zoom 1.0, 1.95 and 1.99 with half the output cycles
  stalled) and about 30 trial cases showed no change of data or markers,
  and once a first ``out_valid`` one cycle later, which the specification
  leaves free.
* 95: the stripe's geometry stays stable while its lines run, so the
  window's copy equals the controller's whenever it is used. Twelve stripes
  of eight rows that change zoom, start and phases at every stripe
  (``switch``) gave the same trace with and without the mutant.
* 100: the element register is loaded at every start of the test, so its
  reset value never reaches a port. The memory test now runs first after
  power-up and after a core reset, each with a stuck bit, and must fail
  exactly that macro. It does, with and without the mutant, also in four
  states from unknown flops.
