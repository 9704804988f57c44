views-2: timing models of eco-3 against the block
=================================================

``scripts/check_views.sh build/flow/eco/final`` held the hand-off Liberty models of run eco-3 to the
block, as run views-1 describes, with the hand-off SDC now read from ``avellino_rfa_func.sdc``. It ran
beside the sign-off run and took 300 s for both corners.

::

    views: fast compared 320 arcs within tolerance
    VIEWS PASS

.. list-table::
   :header-rows: 1

   * - Arcs (80 ports a corner)
     - Largest difference, SS
     - Largest difference, FF
   * - Setup and hold (208 a corner)
     - 0.000 ps
     - 0.000 ps
   * - Clock to output, no load (56)
     - 0.000 ps
     - 0.000 ps
   * - Clock to output, 10 fF (56)
     - 7.5 ps (model later)
     - 3.4 ps (model later)

The block's own derates would move its setup and hold arcs by 14.3 to 36.7 ps at SS and 8.3 to
21.3 ps at FF, which the models do not carry. The sample has 80 ports, two fewer than in views-1.
Why the sample shrank was not checked.
