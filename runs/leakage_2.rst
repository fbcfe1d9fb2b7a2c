Leakage stage: paths at the SRAM macros keep their threshold (run leakage-2)
=============================================================================

The leakage stage now leaves every cell on a path that starts or ends at a pin of the twelve
``fakeram7_128x64`` macros. Such a path is launched at a macro's data output (``rd_out``) or captured at its
data, address or enable input (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``). The timer gives the cells: the
fan-in cone of those inputs back to the first register or port and the fan-out cone of the outputs up to the
first register, every arc traced. The rule takes the macro master and instance patterns from the flow
settings, so it holds at both levels.

Cause. These paths rest on the macro's typical-only timing view. On release 1.2's ECO database the stage took
the worst setup slack into the macros at SS from 173.2 to 32.5 ps, and 456 of the cells that it moved lie in
these cones. Release 1.2's record gave 135.2 ps before the stage for the same figure as an estimate. The
measurement here reads the ECO database with the stage's parasitics, and ``make report-setup`` gives the same
173.2 ps. The source of the 135.2 ps estimate was not traced.

Run ``leakage-2`` took release 1.2's ECO database of ``colusa_rc`` through the changed stage
(``make leakage -o build/colusa_rc/eco/colusa_rc.odb``) and then through finish.

.. list-table:: ``colusa_rc`` at SS unless marked
   :header-rows: 1

   * - figure
     - ECO database
     - release 1.2's stage
     - leakage-2
   * - setup into the macros, after finish
     - 173.2 ps
     - 32.1 ps
     - 172.9 ps
   * - setup out of the macros
     - 238.5 ps
     - 238.5 ps
     - 238.5 ps
   * - macro input endpoints under 135 ps
     - 0
     - 61
     - 0
   * - worst setup after finish
     - 
     - 21.3 ps
     - 21.3 ps
   * - worst hold at FF after finish
     - 
     - 11.5 ps
     - 11.5 ps
   * - cells moved
     - 
     - 32,632
     - 32,185
   * - SLVT share
     - 14.6%
     - 7.9%
     - 8.0%
   * - standard-cell leakage at TT, default activity
     - 293.8 uW
     - 183.2 uW
     - 186.5 uW

The stage reports 474 cells that it would otherwise have moved under "on paths from and to the SRAM macros",
and the setup at the macro pins before and after. It stops when it finds no data pin on the macros, which a
copy of the stage with patterns that match no macro showed. Sign-off's slack check alone was run on the result
(``--only slack``): 36 of 36 items passed, setup 25.6 ps, hold 11.2 ps, as at release 1.2.

Not covered: a moved cell that loads a net of such a path without lying on it, for which the stage raises no
miss (here the worst setup at the macro pins went from 173.2 to 173.3 ps); register-to-output paths, which the
stage took from 108.3 to 56.1 ps in release 1.2 and still does. The whole sign-off of ``colusa_rc`` with this
stage comes with release 1.3.
