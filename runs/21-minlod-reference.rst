Runs 40 and 41: the minimum-level ECO levels against a reference that keeps the released gates
===============================================================================================

Since release 1.2 the command's equivalence check had left 67 registers of
setup's face multipliers undecided on both minimum-level ECO levels, and
signoff/pending carried the item as a fault of the command (``tool:``).
The idle-status ECO's reference (runs 34 to 36) showed the cause: the
patched copy's synthesis builds most units again with other intermediate
functions, while an ECO layout keeps the released gates, so the check
compared two multipliers built differently. Built the same way, from the
released synthesis with only the changed registers' cones of the patched
synthesis (``make eco-reference``, scripts/eco_reference.py), the
reference lets the check decide every register.

On run 37's build (the 1.0 GHz level), before the change was committed:

::

   cells: 51295 (50906 kept, 389 copied, 50 removed of 50956)
   registers changed: 45
     u_cfg.u_slave.min_lod_q[0]$_DFFE_PP_: new, 242 cells copied
     ...
     u_setup.s18_level[0]$_DFF_P_: rewired, 40 cells copied
   PASS  equiv        6 of 6 items passed, 44 s

The 1.1 GHz level's reference has 52,522 cells (52,128 kept, 394 copied,
46 removed of 52,174). ``make eco-reference-eqcheck`` proves each
reference equal to its patched RTL in two links, the RTL against the
patched synthesis guided by its stages and that synthesis against the
reference, and the ECO checks run it. Both levels' configurations name
the reference as files.synth (59d282e), and the two ``tool:`` rows left
signoff/pending. The layouts are unchanged.

Runs 40 and 41: ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff
SPEED_GRADE=1g1 SIGNOFF_ARGS=--release`` on release 1.4's builds (runs 37
and 38) after a pull to 59d282e:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--release``
     - own checks
   * - ``amravati_tex`` (run 40)
     - ``SIGNOFF PASS amravati_tex: 29 passed``
     - all pass
   * - ``amravati_tex_minlod`` (run 40)
     - ``SIGNOFF PASS amravati_tex_minlod: 29 passed`` (equiv 6 of 6, record
       within 2%)
     - all pass; ``eco-eqcheck`` and ``eco-reference-eqcheck`` end
       ``Verdict: EQUIVALENT`` in both links
   * - ``amravati_tex_1g1`` (run 41)
     - ``SIGNOFF PASS amravati_tex_1g1: 29 passed``
     - all pass
   * - ``amravati_tex_1g1_minlod`` (run 41)
     - ``SIGNOFF PASS amravati_tex_1g1_minlod: 29 passed``
     - all pass, both proofs ``EQUIVALENT``

``make signoff`` ended with exit 0 at both grades. The final DEFs are
release 1.4's (the layouts were not rebuilt), and the figures are runs 37
and 38's. Every level now passes the command; the 1.1 GHz grade's
read-in check at ``fill_req_ready`` stays open.
