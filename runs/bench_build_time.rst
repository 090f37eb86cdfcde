Bench build time
================

The first build of the top-level testbench in Verilator did not finish in 40 minutes. The generated C++ holds one 22 MB file, ``Vtrg_tb___024root__0.cpp``, and almost all of it is a single function of about 306,000 lines, ``eval_initial__TOP__Vtiming__3__1``: the bench's main initial process, with every task that it calls inlined at every call. ``--output-split-cfuncs 1000``, which the sign-off build uses, does not split a coroutine, so the sign-off build stalls in the same place.

The RTL is not the cause. The per-entry clock gates of the rule state (2,560 at ten lanes) add four trigger functions of modest size.

Fix: keep the bench's timed tasks out of line as methods of a class that reaches the ports through a virtual interface, so that each task compiles once. A small trial shows the effect: 300 calls of a timed task in an initial block gave 7,711 lines of C++, the same calls of a class method 1,150. Verilator's ``no_inline_task`` comment is no way out, because it refuses a task that touches a module's signals (IMPURE). The build is judged again once the bench is restructured.

============================  ============================  ==================
Build                         Largest function              Compile time
============================  ============================  ==================
bench as first written        306,953 lines (initial)       over 40 min, stopped
============================  ============================  ==================
