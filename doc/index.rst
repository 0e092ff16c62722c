Parquetry-ULC documents
=======================

Parquetry-ULC is the noise-weighted uplink combiner of a fronthaul multiplexer. It takes the same O-RAN uplink sections from four radio units over four 25GBASE-R links and sends one combined stream to the DU-facing MAC.

- `Plan <plan.rst>`_ gives the levels, clocking, sizes, margins, floorplan and verification plan.
- `Interface specification <interface.rst>`_ fixes the ports, formats and registers of both levels.
- `Integration notes <integration.rst>`_ cover the hand-off views and what the chip must provide.
- `Design review <design_review.rst>`_ lists the review's failing cases, their fixes and the runs that cover them.
- `Project figures <figures.rst>`_ defines the figures that the project measures beside sign-off.
