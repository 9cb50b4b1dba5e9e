.. ===========================================================================
.. README.rst : ECO stages of earlier releases
.. ===========================================================================

==========
ECO Stages
==========

The two ECOs of the block were made on routed tops and later folded into the
sources, so the present layout needs neither. Their scripts, patches and
sign-off configurations are kept here as they stood in their releases. They
are outside the build and CI, and they run only at their own commits, where
the files stand under ``eco/``, with the configuration as
``signoff/attn_array_eco.toml`` and the design file as
``designs/attn_array_eco.json``.

The folders are listed in the following table.

=============== ======= ============================================ =====================================
Folder          Release Commit at which it runs                      ECO
=============== ======= ============================================ =====================================
``release_1.1`` 1.1     ``a9c4463f038eb453946f7932505d91c031b2263f`` ECO 1, STATUS.HELD (``runs/eco_1.rst``)
``release_1.4`` 1.4     ``fed066fe191872df8e24ca13933ad85d715a9921`` ECO 2, STATUS.STALL in the metal
                                                                     layers (``runs/eco_2.rst``)
=============== ======= ============================================ =====================================

The top-level README gives the commands that rebuild each release from a
fresh clone of its commit.
