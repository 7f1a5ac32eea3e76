Prerequisites check
===================

``make prerequisites`` looks up every program that the recipes of
``signoff``, ``ci``, ``handoff`` and ``flow`` start, make's grouped
targets (make 4.3 or later), the kit's platform folder, and every module
that the Python files import, each under the interpreter that runs it.
The modules are read from the files themselves, so a new import is
checked without a change to the list. It takes about half a second, and
``make signoff`` runs it first.

We found the programs by reading the recipes and by a dry run
(``make -n -k``) of the four targets and of each CI step in an empty build
folder, and added the two that scripts start themselves (``sta`` from the
flat timing script, ``make`` from the CI runner). The hand-off dry run
stops where ``final.def`` has no rule of its own, so its last recipes were
read instead. The layout scripts start no other program, and no recipe
uses the Python inside OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - interpreter
     - modules outside the project
   * - ``python3`` (scripts, model, tests)
     - numpy, pytest, and from the standard library tomllib (3.11 or later),
       argparse, ast, collections, concurrent.futures, csv, dataclasses,
       fnmatch, hashlib, json, os, pathlib, re, shlex, shutil, subprocess,
       sys, time
   * - ``$PYTHON_EXE`` (GDS merge)
     - klayout.db, argparse, pathlib, sys

Runs on bad inputs
------------------

These ran in the working tree with ``make -f Makefile -f prerequisites.mk
prerequisites``, since the Makefile does not yet include the file. This
machine's ``python3`` had no pytest, which is the fault that ended the
clean-clone run of ``make signoff`` after the flow and every sign-off.

::

  python3 (python3, Python 3.11.7): 19 of 20 modules found
  missing module under python3 (python3): pytest, needed by -m pytest,
    tests/test_checks.py, tests/test_model.py (ModuleNotFoundError: No module named 'pytest')
  PREREQUISITES FAIL

With a PATH that holds every program but ``sta``, and a ``python3`` that
has pytest:

::

  programs: 20 of 21 found
  missing program: sta
  PREREQUISITES FAIL

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - input
     - verdict
     - exit
   * - this machine, ``python3`` without pytest
     - FAIL
     - 2
   * - PATH without ``sta``
     - FAIL
     - 2
   * - ``PYTHON_EXE`` unset
     - FAIL (names no interpreter)
     - 2
   * - ``FLOW_HOME`` unset
     - FAIL (missing folder ``/platforms/asap7``)
     - 2
   * - PATH without ``python3``
     - FAIL (missing program)
     - 2
   * - ``.FEATURES`` without grouped-target (as make 4.2)
     - FAIL
     - 2
   * - ``python3`` with numpy and pytest
     - PASS
     - 0

The script was also given a file that does not parse, a file that does not
exist and an interpreter that cannot be started, and failed on each.

CI set-up
---------

``.ci/run`` now installs KLayout's module for ``$PYTHON_EXE`` when it is
missing (and takes ``python3`` when ``PYTHON_EXE`` is unset), then runs
``make prerequisites`` before ``make ci``. Its set-up ran with an empty
``HOME`` in a copy of the tree whose Makefile includes
``prerequisites.mk``, once with a fresh virtual environment as ``python3``
and ``PYTHON_EXE`` unset, and once with the machine's ``PYTHON_EXE``. Both
ended ``PREREQUISITES PASS``. ``make ci`` itself was not run here.

Gaps
----

- The program list is kept by hand in ``prerequisites.mk``. A new program
  in a recipe must be added there.
- The tools that the sign-off command starts itself are not checked.
- Only presence is checked. Versions are not compared with the ones in the
  tools' notes, and a program that is found but cannot run a level (a
  missing licence or display library, say) still fails late.
