Revision C
==========

Revision C is release 1.2 with ``CONTROL.freeze`` and revision byte 03, made as a metal-only change of the top (Gongga-MCL specification, section Revision C; Gongga-MCL slice physical design, section Metal-only ECO: revision C).

The ECO builds at commit 75a880c, whose ``rtl/`` and ``tb/`` are release 1.2's (``make rev-c``, ``make handoff-rev-c``, ``make rev-c-checks`` and ``make check-masks`` there).
Later commits carry ``CONTROL.freeze`` in ``rtl/`` itself and lay both levels out again, so these files stay outside the build and CI: the make files ``flow/gongga_mcl/rev_c.mk``, ``rev_c_views.mk`` and ``rev_c_checks.mk`` are not included, and the configurations ``signoff/gongga_mcl_rev_c*.toml`` are not run.

* ``rtl.patch`` and ``tb.patch`` are unified diffs against ``rtl/`` and ``tb/``, which ``make rev-c-sources`` applies to a copy in ``build/rev_c/src``.
* ``tests.txt`` lists the bench runs that revision C's design descriptions add to release 1.2's.
* ``endpoints.txt`` lists the register inputs whose logic the patch changes, which ``scripts/eco/cones.py`` must find between the two syntheses and between the two layouts' netlists.
* ``freeze.tcl`` is the netlist patch on the spare cells, sourced by the ECO stage (``flow/gongga_mcl/rev_c_patch.tcl``).
* ``tables/`` holds the stage's tables as ``make rev-c`` writes them into ``build/rev_c/eco``: each pin that changed net (``patch.tsv``), the spares taken with their group, kind and function (``spares_taken.tsv``), the spares left in each group (``spares_left.tsv``) and the nets routed again with the layers of their wires in release 1.2 (``touched_nets.tsv``). They are generated, copied by ``make rev-c-tables`` and compared with the build by ``make rev-c-tables-check``.
