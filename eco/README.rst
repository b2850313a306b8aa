Release 3.2's metal-only ECO
============================

Release 3.2 wired the high-error flag (status bit 31) from the spare cells of release 3.1's layouts, in the metal and
via layers alone. Since release 3.3 the sources in ``rtl/``, the model, the bench, the cases and the documents hold the
flag, both layouts are built from them, and nothing here is part of the build, of ``make signoff`` or of CI. The
patches apply to the sources of commit 30ef2c3 and not to later ones.

At commit 30ef2c3, ``make signoff`` builds release 3.1's layouts, applies this ECO to each and signs off the ECO
configurations; ``make eco-bench``, ``make eco-bench-bad`` and ``make eco-model-test`` check the patched sources. The
run and its figures are in runs/eco_spares.rst.

- ``rtl.patch``, ``model.patch``, ``tb.patch``, ``cases.patch`` (written by ``make_cases_patch.sh``): the patched
  sources. The interface and specification changes are in the documents themselves since release 3.3.
- ``eco.mk``, ``eco_layout.mk``: the make rules, included by the Makefile of commit 30ef2c3. The scripted stage on the
  routed database is ``flow/eco_spares.tcl``, and the equivalence settings are in ``tools/eco_tools.mk``.
- ``design*.json`` and ``signoff/*_eco.toml``: the ECO design and its sign-off configurations, which stood in
  ``signoff/`` at that commit.
