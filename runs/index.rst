Runs
====

One row a run that decided something. Timing is setup at SS with 5% OCV and
30 ps uncertainty, by ideal clocks before the tree. Hold, DRC and routed
overflow are blank until the flow reaches those stages. Area is standard
cells without taps, macros apart (4,586.5 um2 for the ten).

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Synthesis figures are the synthesizer's own estimate of the layout. The
overflow of run 3 is the placer's final figure; a global route estimate of
the same database ended with no overflow. Run 7 judged slack alone, on the
layout of run 6 rebuilt to the same DEF, so its other columns are blank. The
overflow of run 12 is one track on one M6 gcell edge at the mouth of segment
buffer A, over the router's adjusted capacity but with free tracks; detailed
routing ended with no violation.

Rows 14 to 21 are the 1.2 GHz grade (833 ps), row 19 is the release run
of release 2.0 (``release_2_0.rst``), row 20 the full run of release 2.1's
constraints on the same layout and row 21 the release run of release 2.1
(``release_2_1.rst``). Row 14 gives the placed timing of the flow's own
report, and rows 15 to 21 the figures of whole sign-off runs; their overflow is the global router's last figure, one to
three tracks on as many gcell edges, and detailed routing ended clean.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
configuration: ``pme_1200`` from the third full pass of the 1.2 GHz grade, at
the frozen outline (row 18), written again unchanged by ``--record`` on the
release layout of release 2.0 (row 19) and written by the run of row 20 with
the exception count of the per-mode hold exceptions (12, where it was 10),
``pme`` (release 1.3, rebuilt) and ``pme_eco2`` from the run of
release 1.4, and ``pme_eco1`` from release 1.2. The configurations of
``pme``, ``pme_eco2`` and ``pme_eco1`` stay at commits 85c6ead and 0254981. It is written by ``signoff run --record`` and not by hand;
the check ``record`` holds later runs to it within 2%. ``eco1_region.png``
was made by ``make eco1-picture`` at commit 0254981, ``release_1_3_spares.png``
is made by ``make spare-picture`` and ``eco2_region.png`` by ``make
eco2-picture``.

``hold_census_1.0.txt``, ``hold_census_1.1.txt``, ``hold_census_1.3.txt``,
``hold_census_1.4.txt`` and ``hold_census_2.0.txt`` and ``hold_census_2.0_third.txt`` (the second
and third full passes of the 1.2 GHz grade, the release run of 2.0 giving the third's again) are
written by ``scripts/hold_census.py`` (``make census`` after a sign-off run), and
``slack_drift_1.0.txt``, ``slack_drift_1.1.txt`` and ``slack_drift_2.0.txt`` by
``scripts/slack_drift.py`` (``make slack-drift``), each from the release run that its name gives.
``releases.rst`` keeps the history of releases 1.0 to 1.4, the 1.0625 GHz grade.
