Release 1.4 bench: drops after an error on release 1.3's and the patched RTL
============================================================================

Release 1.4 drops every CONFIG and JOB that the decoder takes while
``cmd_error`` is high (interface, section Packets after an error). The bench
patch ``eco/metal/boucle_mme_tb.patch`` makes the bench expect the drop, adds
the drop cases as ``+drops`` in the run of ``test=commands``, and rewrites
the release 1.1 cases that sent a legal packet behind an illegal one.
``tb/README.rst``, section Release 1.4, describes every case and check.

The bench was run with the sign-off command's lock, design, bench, mutants
and coverage checks on the patched copy of ``make metal-copy`` (run
``bench_metal``), and with the design and bench checks on a scratch copy of
the configuration whose design file takes the RTL from ``build/eco``, which
is release 1.1's patched RTL and so release 1.3's, and the bench from
``build/eco_metal`` (run ``bench_metal_released``). The scratch files stayed
outside the repository: ``released.json`` is ``eco/metal/design.json`` with
``build/eco_metal/rtl`` replaced by ``build/eco/rtl`` in the RTL list, and
``released.toml`` is ``signoff/boucle_mme_metal.toml`` pointing at it. Every
run had its own output folder, at 4 jobs, from the project's root (SCRATCH
is a folder outside the repository)::

  signoff run signoff/boucle_mme_metal.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/bench_metal
  signoff run SCRATCH/released.toml --only design,bench -j 4 --out build/signoff/bench_metal_released

On release 1.3's RTL two of the twelve runs fail::

  FAIL  bench        13 of 15 items passed, 48 s
          fail run/test=commands,drops: BENCH FAIL 24 errors, after: ERROR cycle 1051: NOP, CLEAR, illegal or dropped packet still held at the second edge after it was taken
          fail run/test=reset: BENCH FAIL 21 errors, after: ERROR cycle 765: busy 1, expected 0 (cmd_ready 1, job in flight 0)

In ``test=commands`` the first illegal packet (opcode 4) is followed by a NOP
and a JOB of B = 2, G = 5 and tag 95, taken at edge 1049. Release 1.3's
decoder keeps it in the register while the splitter is busy, so it is still
there at edge 1051, and then runs it: result beats of tag 95 follow from
cycle 1280 (``result beat for tag 95, which has no job in flight``), and
tiles that the bench owes nothing raise ``op_ready``. In ``test=reset`` the
JOB behind an illegal CONFIG in the third scenario of the reset loop is
admitted, so ``busy`` stays high with no job in the bench's model. The drop
cases alone, run with the simulator binary of that check
(``bench/obj/bench +verilator+seed+1 +test=drops +period_ns=0.893``), fail
at once::

  ERROR cycle 25: busy 1, expected 0 (cmd_ready 1, job in flight 0)
  ERROR cycle 27: NOP, CLEAR, illegal or dropped packet still held at the second edge after it was taken
  ERROR cycle 100: tile 0 op_ready high with no job
  BENCH FAIL 24 errors

There the JOB right after the illegal packet is taken at edge 23 and
admitted, and the CONFIG behind it waits for that job. The random runs pass
on both, because neither seed draws an illegal packet in Verilator.

On the patched RTL every run passes, with 100% of the 690 lines and 278
branches covered::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 23 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  bench        15 of 15 items passed, 74 s
  PASS  mutants      2 of 2 items passed, 665 s

==========================  =======================  ==================
run                         release 1.3's RTL        patched RTL
==========================  =======================  ==================
``test=commands,drops``     fails at cycle 1051      pass, 10,625 cycles
``test=reset``              fails at cycle 765       pass, 31,634 cycles
``test=drops`` (alone)      fails at cycle 25        pass, 1,446 cycles
the other ten               pass                     pass
==========================  =======================  ==================

The twelve runs took 3.3 s of simulation together, against 40 s allowed.
``test=commands,drops`` runs 10,625 cycles, where release 1.1's
``test=commands`` ran 7,432.

Checks seen to fail
-------------------

Release 1.3's RTL does not reach most of the new checks, so each was also
seen to fail on the patched RTL, in scratch copies built in Verilator and
run alone outside the sign-off. Each of the three new terms of the decoder
was taken out in turn:

==================================  =====================================================
term taken out                      first error
==================================  =====================================================
``!cmd_error`` in ``config_apply``  ``test=commands,drops`` at cycle 6055 and
                                    ``test=drops`` at cycle 124, ``op_ready`` high on a
                                    tile owed nothing (a dropped CONFIG applied)
``!cmd_error`` in ``job_start``     ``test=reset`` at cycle 765, ``test=drops`` at
                                    cycle 25 and the drop cases of
                                    ``test=commands,drops`` at cycle 9204, ``busy`` high
                                    with no job in flight
``cmd_error`` in ``packet_leave``   ``test=commands,drops`` at cycle 1051,
                                    ``test=drops`` at cycle 25 and ``test=reset`` at
                                    cycle 765, packet still held at the second edge,
                                    then the watchdog
==================================  =====================================================

Without the ``job_start`` term the decoder still drops a JOB that has to
wait, because the packet leaves on the flag before it can start. Only a JOB
behind an illegal packet on an idle engine shows the fault, and the cases of
``test=commands`` ahead of the drop cases do not send one.

In copies of the bench: with the offer-time flag never set, every JOB behind
an illegal packet fails with ``JOB 24cb7b5f00050002 taken with cmd_error 1,
where the bench expects it run``; with the expected spacing, the leave of the
waiting JOB and the handshake after reset each one edge later, the drop case
fails with ``packet 1 (2fbd3659c0040003) taken at edge 23, expected 24``, the
JOB behind the CLEAR ``left at edge 950, expected 951`` and the JOB after
reset ``taken at edge 1163, expected 1164``; with a NOP listed as dropped,
``packet 3 ... dropped 0 by the bench's model, 1 by the case``; without the
count of CLEARs behind a dropped packet, ``drops: no CLEAR taken right behind
a dropped packet``; with a CLEAR in place of the NOP in the timing variant
that drops its third JOB, ``clear timing: the JOB behind an illegal packet and
a NOP was not dropped``; and with that variant's base moved one cycle,
``clear timing: JOB 0 taken at cycle +1 with an illegal packet, a NOP and a
dropped JOB, +0 with three NOPs``. Mutant 16 of seed 2 (below) fails the
handshake check on the design itself: ``JOB 24cb7b5f00050002 taken with
cmd_error 0, where the bench expects it dropped``.

The reference model's tests (``python3 -m pytest -q model``) pass, 102 of
them. In a copy of the model without the drop, the three queue tests of
release 1.4 fail.

Mutants
-------

Four draws on the patched design, the default one inside ``bench_metal`` and
three with ``--only mutants --seed N -j 4``, one at a time. The bars are 26
of 30 over all modules and 14 of 20 in control logic.

==========================================  ===========  =========  ======================
run                                         all modules  control    survivors
==========================================  ===========  =========  ======================
``bench_metal`` (default)                   30 of 30     17 of 20   103, 107, 109
``bench_metal_mutants_seed1``               30 of 30     19 of 20   105
``bench_metal_mutants_seed2``               27 of 30     20 of 20   6, 24, 26
``bench_metal_mutants_seed3``               27 of 30     19 of 20   10, 28, 30, 92
==========================================  ===========  =========  ======================

The default draw and seeds 1 and 3 each set one mutant aside as a RAM pin
change. The draws hold ten mutants in ``command_decoder.sv`` and three in the
``job_done`` term that the top feeds it, and all are caught. Mutant 16 of
seed 2 (``is_clear`` stuck at 1 in ``packet_valid && is_clear``, so that
every packet clears the flag) is reported caught by ``test=commands,drops``,
where the JOB behind the first illegal packet and its NOP then sees the flag
low at its handshake.

Every draw passes its bars, and each holds the same survivors as release
1.1's draw of the same seed. All lie in modules that release 1.4 leaves as
they are, and ``tb/README.rst`` argues each. Every mutant in the decoder is
caught. None of the draws lands on the three new terms, which is why they
were also changed by hand above.

Not checked
-----------

* Neither random run draws an illegal packet in Verilator, so in the sign-off
  the drop never meets held tiles or result back-pressure. Seeds 9 and 10,
  run outside the sign-off, drop 2 and 1 JOBs with jobs in flight and pass.
* The comparison of ``cmd_error`` at each CONFIG and JOB handshake with the
  bench's decision cannot tell release 1.3 from release 1.4, whose flags
  behave alike. What tells them apart is the leave edge, ``busy``,
  ``op_ready`` and the results.
* The spacing of two edges between packets is checked only in the drop
  cases, where commands have no gap. Elsewhere each dropped packet is held
  to the leave check at the second edge after its handshake.
* The timing comparisons run one pattern of traffic, with no operand gap and
  no result stall.
* No reset is aimed at the one cycle in which a dropped packet is in the
  register.
* Gate-level runs were not part of this check set.
