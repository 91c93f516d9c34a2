Run 21: input port buffers for the grade's read-in check
========================================================

Runs 18 and 20 left the 1.1 GHz grade's read-in check failing at three
figures of two ports, with the timing model away from flat timing of the
same views by more than 5 ps:

.. code-block:: text

   FAIL   model SS setup fill_req_ready: model 129.4 ps, flat 136.1 ps (-6.6, allowed 5.0)
   FAIL   model SS setup req_valid: model 120.6 ps, flat 113.3 ps (+7.3, allowed 5.0)
   FAIL   model SS hold req_valid: model 112.4 ps, flat 119.4 ps (-7.0, allowed 5.0)
   FAIL   model FF setup req_valid: model 63.4 ps, flat 57.1 ps (+6.3, allowed 5.0)
   FAIL   model FF hold req_valid: model 68.5 ps, flat 73.9 ps (-5.4, allowed 5.0)

Diagnosis
---------

At ``req_valid`` the setup need is higher and the hold need lower in the
model by the same amount, so the model sees the port's data path about
7 ps longer. We read the port nets of run 20's hand-off netlist with its
SS parasitics. ``req_valid`` carried 22.4 fF of wire, twice any other
input: placement had pulled its input buffer to its loads in the setup
unit, 124 um from the pin. The top drives that wire itself. Flat timing
gives the BUFx4 that the constraints put at the pin 44.2 ps into the RC
net, while the model takes the net as 22.7 fF at the pin and gives it
33.9 ps, and its own setup and hold tables for the pin differ again. On
the released 1.0 GHz layout the same net has 15.1 fF and the model is
within 4.6 ps, inside the tolerance.

``fill_req_ready`` has 6.4 fF of wire. Its pin lies over the banks, and
the two inverters that the setup repair put on the net sit on the first
row below them, 46 um from the pin. No row lies closer. The fill data
pins over the banks have nets of the same length and their models stay
within 2 ps.

Fix
---

After the repair that follows the clock tree, an input whose loads lie
more than 20 um further from its pin than the nearest row gets a BUFx4 on
that row (flow/scripts/port_buffers.tcl, set by the grade's flow variant
only):

.. code-block:: text

   [INFO FLW-0082] fill_data_valid: loads up to 67.9 um from the pin, buffer 45.3 um from it
   [INFO FLW-0082] req_valid: loads up to 123.8 um from the pin, buffer 1.3 um from it
   [INFO FLW-0082] res_ready: loads up to 64.5 um from the pin, buffer 1.0 um from it
   [INFO FLW-0082] scan_mode: loads up to 33.3 um from the pin, buffer 1.0 um from it

(The message numbers were changed to 91 and 92 afterwards, since 82 and 83
were taken. The layout does not change with them.) ``fill_req_ready``
keeps its net, since the row is 45.2 um from the pin and its loads
50.5 um. The 1.0 GHz final DEF stays the released one (MD5
3998f039c76ae3c9f256cf90aeec887c, rebuilt after the change).

For ``fill_req_ready`` we tried one more thing in a scratch session on run
21's layout: both inverters replaced by BUFx4 and BUFx6f, the wires
unchanged, and the SS model written again by the router. The model was
then 6.7 ps away from flat timing, against 6.6 ps before, so the
inverters are not the cause. Of the 6.6 ps, 2.9 ps is the port's own
delay (14.3 ps in the model against 17.2 ps flat) and the rest lies in the
model's setup table. The router's own timing of the flat path equals
OpenSTA's (772.95 against 772.89 ps of slack with the port at zero delay)
and splits the port's 17.2 ps into 13.0 ps of driver and 4.2 ps of wire to
the first inverter, while the model gives the driver 14.3 ps into the
lumped net. We did not find why this port differs from the fill data
pins. It is listed in the integration notes with these figures. In
flat timing the port keeps 80.1 ps of setup slack at SS at the grade's
455 ps budget, and at FF its model is within 1.6 ps.

OpenROAD's own ``write_timing_model``, tried in the same scratch session,
put the model 23 ps away at this port where the router's puts it 6.6 ps
away, so the views stay written by the router.

Results
-------

Run 21 is ``make signoff SPEED_GRADE=1g1`` on commit 81b4bc6 with the
port buffers, 46 min at 8 threads, its last 30 minutes beside run 22's
sign-off. ``SIGNOFF PASS amravati_tex_1g1: 29 passed``, and every own
check passed. The record check passed against run 18's record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 21
   * - ``req_valid`` model against flat, SS setup and hold
     - +7.3, -7.0 ps
     - -0.3, +0.4 ps
   * - ``req_valid`` model against flat, FF setup and hold
     - +6.3, -5.4 ps
     - -0.1, +0.4 ps
   * - ``fill_req_ready`` model against flat, SS setup
     - -6.6 ps
     - -6.6 ps (listed)
   * - read-in check, flat against sign-off
     - within 0.2 ps
     - within 0.6 ps
   * - setup at SS, FF (sign-off)
     - +36.8, +202.5 ps
     - +37.3, +185.2 ps
   * - hold at FF, SS (sign-off)
     - +9.3, +25.1 ps
     - +8.7, +25.0 ps
   * - walker loop at SS (own check)
     - +60.8 ps
     - +58.7 ps
   * - ``clk_core`` insertion, skew at SS (own check)
     - 221.7, 26.9 ps
     - 221.4, 26.4 ps
   * - placed cells, cell area with banks (sign-off)
     - 59,521, 15,113.6 um2
     - 59,520, 15,113.7 um2
   * - IR drop
     - 6.28 mV
     - 6.29 mV
   * - final DEF MD5
     - 93c4fdcec7512f93488e871da9f91736
     - 51ff4f4c4b4653f01e7aed2041e81b4a

Setup at FF fell by 17 ps, far from any limit. We did not look into which
path moved. Hold at FF is 0.7 ps over the block's own 8 ps, 0.6 ps less
than run 18. ``make power-corners SPEED_GRADE=1g1`` on run 21 gave 44.47,
44.94 and 47.89 mW at SS, TT and FF (cells 9.27, 9.74 and 12.69 mW, SS
leakage 1.355 mW), within 0.05 mW of run 18. The pictures ending in
``_1g1`` are of run 21.
