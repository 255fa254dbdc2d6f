RTL changes after the freeze
============================

RTL freeze was declared on the RTL of commit ``c6a70ca``, the last commit that
changed ``rtl/``. The whole sign-off runs ``release-2`` and ``release-3`` ran
on that RTL with later benches and flow scripts.

A change to ``rtl/`` after the freeze needs a reason from a sign-off report, a
review finding or a failing test. It is entered here with its commit, that
reason and the run that checked it. No RTL change has been made since the
freeze.
