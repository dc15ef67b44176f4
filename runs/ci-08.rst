ci-08: CI of record on 18acf06 failed on a full disk
=====================================================

The project's CI on commit 18acf06 (release 1.2 with the records of ci-07) failed with exit 2 after
332 s. The step "1.0 flow to routing and 1.1 synthesis" stopped after 231 s in global routing,
which could not open its guides file, and sign-off's mutants check in the function checks ended
in an error of sign-off's own: ``OSError(28, 'No space left on device')``. Every later check of
that run was not run; the ``make ci`` steps then stopped::

   [ERROR ODB-0307] Guides file could not be opened.
   ERROR mutants      0 of 1 items passed, 322 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   CI step function checks of 1.2: 324 s, exit 1

Cause: the disk that the CI's clone was built on was full. The build folders of earlier clean-clone
runs on the machine (the release clones of 1.1 and 1.2 and the clones of ci-06 and ci-07, about 73
GB together) and saved DRC and power runs had left about 2 GB of the disk free, while a CI run
fills about 18 GB (ci-07). Nothing in the design, the flow or the checks failed; no check of the
run passed or failed on its own merits after the disk filled.

What changed:

- The old clones and the saved runs that the records no longer need were removed, which left 92 GB
  free.
- ``.ci/run`` now checks the free space before it starts and stops at once with its cause where
  less than 25 GB is free (the figure can be set with ``CI_NEED_GB``), and prints what ``build/``
  took at the end. The check was seen to fail with ``CI_NEED_GB=100000``::

     free disk space: 91 GB; a CI run needs about 100000 GB
     CI FAIL: 91 GB free on the disk, below the 100000 GB that a run needs

ci-09 (``runs/ci-09.rst``) ran CI again on a clean clone with that change.
