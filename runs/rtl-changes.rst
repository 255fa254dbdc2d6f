RTL changes after the freeze
============================

RTL freeze was declared on the RTL of commit ``c6a70ca``, the last commit that
changed ``rtl/``. The whole sign-off runs ``release-2`` and ``release-3`` ran
on that RTL with later benches and flow scripts.

A change to ``rtl/`` after the freeze needs a reason from a sign-off report, a
review finding or a failing test. It is entered here with its commit, that
reason and the run that checked it. No RTL change has been made since the
freeze in rtl/.

Release 1.1
-----------

``rtl/`` still holds release 1.0's RTL. Release 1.1 changes one file,
``enc_seq.sv``, through ``eco/rtl.patch``, which make applies to a copy:
the position format options of ``CTL POS`` (Interface specification,
section Position format), which the product asked of release 1.1. Its
form, the prefix parity of ``RX`` beside the width decoding, answers
design review finding E1, whose case was the path into ``POS`` of the
first form at synthesis (Release 1.1 engineering change, section Estimate
before layout). The runs ``record-1.1`` and ``release-1.1`` checked it
(``runs/release-1.1.rst``).
