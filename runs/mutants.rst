Mutants
=======

The sign-off command's mutant check (``make function``) first caught 24 of
the 30 mutants drawn over all modules, against a bar of 26. Two survivors
had a better test written for them:

* ``acq_fft.sv``: bit 12 of the rounding mask stuck at 0. No case used an
  FFT shift of 14 or 15. The new case ``high_shift`` places the planted cell
  near 10,000 before a shift of 14, where the mask decides the result.
* ``acq_result_port.sv``: the output register loading only on
  ``res_ready``. The reports were still right, only late. The ``tie`` run
  now repeats its pass with ``res_ready`` held low from just before the
  first report is due and fails unless the report is offered in that window.

The run at commit 538364b then caught 26 of 30 over all modules and 18 of 20
in control logic, and the check passes::

    PASS  mutants      2 of 2 items passed, 320 s

After the changes of commit b81480f and the bench runs of commit cd063ee
(twelve runs), the check caught 26 of 30 mutants over all modules and 20 of
20 in control logic (run ``function`` of that tree, 701 s)::

    PASS  mutants      2 of 2 items passed, 701 s

Four survivors remain. They are weaknesses of the bench, listed with what
is known of each:

=========================================================  =========================================
mutant                                                     why no port-level test sees it yet
=========================================================  =========================================
``acq_front_end.sv``: the abort ignored by the front end   after an abort the sample port owes no
(``pass_abort`` stuck at 0 in ``abort_event``)             groups, so the front end gets no valid
                                                           group to advance on, and the next start
                                                           clears it anyway
``acq_carrier_nco.sv``: the abort ignored by the NCO's     as above, for the NCO's valid bits
valid bits
``acq_reset_sync.sv``: first stage of the ``clk``          the domain then leaves the reset one
synchronizer never reset                                   ``clk`` edge early; CORE_READY waits for
                                                           the slower ``pclk`` copy of ``rst_n``, so
                                                           no port shows the difference
``acq_cdc_handshake.sv``: acknowledge register of the      not analysed
command handshake inverted
=========================================================  =========================================
