final9: the layout of the changed RTL
=====================================

The RTL of ``rtlfix2.rst`` (commit b001787) goes through the whole flow from synthesis, with
the flow and its settings unchanged since ``final8``. The run is in progress; this record is
completed when it ends.
