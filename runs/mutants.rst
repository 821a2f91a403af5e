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

These survivors remain and are weaknesses of the bench:

=========================================================  =========================================
mutant                                                     why no port-level test sees it yet
=========================================================  =========================================
``acq_front_end.sv``: the abort ignored by the front end   after an abort the next start takes
                                                           several APB cycles, and the start
                                                           clears the front end anyway
``acq_carrier_nco.sv``: the abort ignored by the NCO       as above
``acq_reset_sync.sv``: first stage of the ``clk``          the reset then lasts one edge instead
synchronizer never reset                                   of two; a pulse inside one cycle
                                                           during a stall did not expose it
``acq_cdc_handshake.sv``: acknowledge of the command       not analysed
handshake inverted
``acq_combiner.sv``: the stop condition of the cell        not analysed
selector inverted
``acq_fft_stage.sv``: a stage's control gate held open     the stage's control registers then
                                                           advance on held cycles without a
                                                           point; not analysed further
=========================================================  =========================================
