Stopping make signoff
=====================

``make signoff`` rebuilds Beardfish-DEC from a clean checkout, then runs the sign-off command and the project's own checks.
Its steps are nested makes below a shell loop, and the sign-off command starts each of its tools (Verilator benches, yosys-abc, OpenROAD, KLayout) in a process group of its own.
In the first attempt of release 1.1 (Release 1.1, section First attempt) the sign-off process outlived the stop of ``make signoff`` and wrote five files into the next clone at the same path, so the sign-off step of the next run refused to start.

Cause
-----

A SIGTERM to the top make alone reaches only its own job, the shell loop of the signoff target.
The loop dies, and the make of the current step and the sign-off command below it are reparented to init and carry on.
A signal to the make's process group misses the tools in their own process groups.
This was reproduced below (the loop without the wrapper): six seconds after the stop, the sign-off command was still running and went on to print ``PASS  bench  16 of 16 items passed, 26 s``.

Fix
---

The body of the signoff target moved unchanged to a new target, ``signoff-steps``, and ``make signoff`` now runs it under ``scripts/run_contained.py``.
A run that is not stopped ends with the same closing count and exit status as before.

When you stop ``make signoff`` with SIGINT, SIGTERM or SIGHUP, sent to make alone or to its process group, the wrapper sends SIGTERM to every process below it, kills what is left with SIGKILL after 5 s, and then dies by the signal that it received.
The wrapper is a child subreaper (PR_SET_CHILD_SUBREAPER), so a process whose parent dies is reparented to the wrapper, not to init, and the walk of /proc by parent pid still finds tools in other sessions or process groups.
Every process of the run also inherits the variable ``BEARDFISH_RUN``, which holds the checkout's path and the wrapper's pid.

A SIGKILL to the wrapper cannot be caught, and two measures cover it.
The make of the steps is started with PR_SET_PDEATHSIG, so it receives SIGTERM and passes it on to its own job.
A watchman process in a session of its own waits on a pipe from the wrapper, and when the pipe closes without the wrapper having reported that it is done, it stops every process that carries the run's ``BEARDFISH_RUN``.

Before it starts anything, the wrapper looks for processes of the same user that work in the checkout, and refuses with exit status 3 if it finds any.
A tie points into the checkout or into the folder that its build link resolves to:

.. list-table::
   :header-rows: 1

   * - tie
     - typical process
     - counts
   * - command line names a path
     - the flow's ``openroad.bin``, ``tee`` of a stage log
     - yes
   * - open file
     - the sign-off command writing its logs, a Verilator bench
     - yes
   * - ``BEARDFISH_RUN`` of this checkout
     - any process of an earlier run under the wrapper
     - yes
   * - working directory alone
     - ``make signoff-function``, the shell of a recipe; also a caller's shell, pager or ``cat``
     - only as the parent of a counted process, and not on a terminal

A process whose only tie is its working directory is listed as ``parent of a listed process`` when a counted process descends from it and its standard input is not a terminal; it is then the make or shell of an earlier run, and stopping it with its tools keeps it from starting the next one.
Every other such process is named in a note and left alone: it writes nothing into the checkout while it holds no file there open, and a run's tools always hold one or name a path.
The wrapper itself, its ancestors and their pipeline siblings (``make signoff | tee signoff.log``) are not counted.
Stop the listed processes and start again.
Note that ``make -n signoff`` runs the wrapper and its check too, because make runs every line that calls ``$(MAKE)``.

``make test-run-contained`` (part of ``make ci``) runs the guard on a scratch checkout under build/ in eight cases: a clean checkout starts; a shell running ``sleep | cat`` in the checkout with no terminal is left alone and the command runs; a process holding a file of the build folder open, one naming the checkout in its command line, one carrying a ``BEARDFISH_RUN`` of the checkout, and a shell in the checkout whose child holds a build file open each make the wrapper refuse with status 3, naming the process and its tie; and a command's exit status 5 comes back.
``RUN_CONTAINED=FILE`` runs the cases on another copy of the wrapper: the wrapper of commit 4a8779d fails two of them, because it refuses the shell, ``sleep`` and ``cat`` that are tied by their working directory alone, and lists the parent shell without naming it as the parent.

Clean-clone run
---------------

Run final-0b552d6 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 0b552d6 beside the project's folder, on eight threads, with an empty home and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set.
Before it, a background pipeline ``sleep 100000 | cat > /dev/null`` with its standard input on /dev/null was started in the clone's folder, as a caller's harness might leave one.
The guard named both processes and started the steps (pid 94 is a kernel thread, whose /proc entries cannot be read):

.. code-block:: text

   signoff: note: 1 processes of this user could not be inspected: 94
   signoff: note: 2 processes whose only tie is their working directory are left alone:
   signoff:      7029 sleep 100000
   signoff:      7030 cat
   signoff: no other process works in CLONE
   signoff: started make --no-print-directory signoff-steps (pid 7047, watchman 7046)

The run ended after 8,053 s with ``SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (lock compared, goals 12 of 12), the project's own steps 14 of 14 and exit status 0.
Its repaired database has SHA-256 3b83e094...6e5786, that of run final-3e7ab74, and runs/signoff.csv was written again with the same bytes.
In a clean clone of commit 4a8779d with the same pipeline in its folder, ``make signoff`` exited with status 2 at once:

.. code-block:: text

   signoff: FAIL 3 processes still work in CLONE; stop them before you start again:
   signoff:     14200 (working directory) bash /dev/fd/3
   signoff:     14201 (working directory) sleep 100001
   signoff:     14202 (working directory) cat
   make: *** [Makefile:331: signoff] Error 3

Synthetic tree
--------------

The wrapper ran, in a scratch folder outside the project (DEMO below), a shell script that starts ``setsid sleep 1001``, ``bash -c 'nohup sleep 1002 & sleep 1003'``, a double fork into ``sleep 1004`` in a new session, and ``sleep 1000`` in the foreground.
Before each stop ``ps`` showed the following (the first two lines are the wrapper and its watchman).
The daemon ``sleep 1004`` has the wrapper as its parent because of the subreaper.

.. code-block:: text

     PID  PPID  PGID   SID STAT COMMAND
   19118 19115 19118 19118 Ss   /usr/bin/python3 scripts/run_contained.py --checkout DEMO --label demo -- ./tree.sh
   19121 19118 19121 19121 Ss   /usr/bin/python3 scripts/run_contained.py --checkout DEMO --label demo -- ./tree.sh
   19122 19118 19118 19118 S    /bin/bash ./tree.sh
   19123 19122 19123 19123 Ss   sleep 1001
   19124 19122 19118 19118 S    bash -c nohup sleep 1002 >/dev/null 2>&1 & sleep 1003
   19126 19124 19118 19118 S    sleep 1002
   19127 19124 19118 19118 S    sleep 1003
   19129 19118 19128 19128 S    sleep 1004
   19130 19122 19118 19118 S    sleep 1000

.. list-table::
   :header-rows: 1

   * - stop
     - processes of the tree
     - stopped by
     - left after 3 s
     - wrapper exit status
   * - SIGTERM to the wrapper
     - 7
     - wrapper, 7
     - 0
     - 143
   * - SIGINT to the process group
     - 7
     - the group signal, 2 (script, ``sleep 1000``), and the wrapper, 5
     - 0
     - 130
   * - SIGHUP to the wrapper
     - 7
     - wrapper, 7
     - 0
     - 129
   * - SIGKILL to the wrapper
     - 7
     - PDEATHSIG, 1 (script), and the watchman, 6
     - 0
     - 137

.. code-block:: text

   demo: watchman: the wrapper is gone, stopping 6 processes of its run:
   demo:     19169 sleep 1001
   demo:     19170 bash -c nohup sleep 1002 >/dev/null 2>&1 & sleep 1003
   demo:     19172 sleep 1002
   demo:     19173 sleep 1003
   demo:     19175 sleep 1004
   demo:     19176 sleep 1000
   demo: watchman: nothing of the run is left

A command that ends by itself gave its own status back (``bash -c 'exit 3'`` gave 3), and a leftover ``setsid sleep`` after a successful command was stopped while the status stayed 0.

Real target
-----------

A scratch clone of commit ba6417a was made at SCRATCH/main, SCRATCH being a scratch folder outside the project, with the changed Makefile target and the wrapper copied in, and a build folder of its own behind its build link.
Processes were listed by a loop over /proc that prints every process whose working directory or command line lies under SCRATCH, or that carries the clone's ``BEARDFISH_RUN`` (the tie is in brackets).

``make signoff`` was started in its own session.
Synthesis took 33 s and the floorplan 26 s, and after 1 min 54 s OpenROAD was in global placement on eight threads:

.. code-block:: text

   [cwd]       19324     1 19324 19324  01:54 make signoff
   [cwd,cmd]   19328 19324 19324 19324  01:54 /usr/bin/python3 scripts/run_contained.py --checkout SCRATCH/main ...
   [cwd,env]   19330 19328 19324 19324  01:54 make --no-print-directory signoff-steps
   [cmd,env]   21316 21305 19324 19324  00:34 tee -a SCRATCH/build/flow/logs/ihp-sg13g2/beardfish_dec/base/3_3_place_gp.tmp.log
   [cmd,env]   21319 21318 19324 19324  00:34 /usr/local/bin/openroad.bin -exit -no_init -threads 8 -no_splash /opt/orfs/flow/scripts/global_place.tcl ...

A SIGTERM to the process group 19324 ended all 13 processes within one second.
The flow keeps every process in make's process group, so the group signal alone stopped it and the wrapper found nothing left to stop:

.. code-block:: text

   make[1]: *** [Makefile:237: signoff-steps] Terminated
   signoff: received SIGTERM
   signoff: stopped
   make: *** [Makefile:233: signoff] Terminated

The sign-off step itself needs the repaired database, which a clone stopped in placement does not have.
To stop the sign-off command in the same shape, a makefile outside the repository included the project's Makefile and repeated the signoff target's step loop with one step, ``signoff-function`` (``signoff run --only lock,design,bench,coverage,mutants``).
The loop ran once as the target was before the fix, and once under the wrapper as ``make signoff`` runs it now.
Each run was stopped after 25 to 28 s, while the sign-off command had 10 to 15 Verilator benches running, each in a process group of its own.

.. list-table::
   :header-rows: 1

   * - run
     - stop
     - processes before
     - left after 6 s
   * - loop without the wrapper
     - SIGTERM to the top make
     - 15
     - 12: the step's make (now a child of init), the sign-off command and 10 benches
   * - loop under the wrapper
     - SIGTERM to the top make
     - 18
     - 0
   * - loop under the wrapper
     - SIGKILL to the process group
     - 20
     - 0
   * - ``signoff-function`` under the wrapper
     - SIGTERM to the process group
     - 12
     - 0

While the processes of the first row were running, ``make signoff`` in the clone refused to start:

.. code-block:: text

   signoff: FAIL 11 processes still work in SCRATCH/main; stop them before you start again:
   signoff:       430 (command line, working directory, open file) SCRATCH/build/ci/function/mutants/bench0/obj/bench ...
   signoff:     31137 (working directory) make --no-print-directory signoff-function
   signoff:     31139 (working directory, open file) /opt/eda/bin/python3 -I -B -c import sys; ... /opt/signoff run sign...
   make: *** [Makefile:233: signoff] Error 3

That listing comes from the guard as it was then; the current guard names 31137 as ``(working directory, parent of a listed process)``, since the sign-off command below it holds files open.
They were then stopped by pid.
With the wrapper, the SIGTERM to the top make reached the wrapper through make, which stopped the loop, the step's make, the sign-off command and 15 benches:

.. code-block:: text

   signoff: received SIGTERM
   signoff: stopping 19 processes:
   signoff:     24630 make -f SCRATCH/stopdemo.mk --no-print-directory old-shape
   signoff:     24635 /opt/eda/bin/python3 -I -B -c import sys; ... /opt/signoff run sign...
   signoff:     25251 SCRATCH/build/ci/function/bench/obj/bench +verilator+seed+1 +test=rst_core +seed=6 ...
   signoff: stopped

After the SIGKILL to the process group, the watchman stopped 11 benches that the sign-off command had left behind.
In the last row the sign-off command received the group's SIGTERM, ended its own benches, and the wrapper found nothing left.
The clone's build folder was deleted after the runs.

The last row and the synthetic runs used an earlier revision of the wrapper, which differed from the final one only in its messages and in error handling inside the forked processes.

Not covered
-----------

The whole sign-off run (OpenROAD timing, KLayout DRC and LVS) and ``make eco`` were not stopped, because they need the routed database, which takes about 45 min of flow to build.
The sign-off command starts those tools the same way as the benches above.
Without the wrapper, a SIGKILL to the process group left nothing after 6 s either, because the benches are short and end when the sign-off command is gone, so that case did not tell the two apart.
The exception for terminal sessions and the note on processes that cannot be inspected were not exercised by these runs; ``make test-run-contained`` exercises the processes tied by their working directory alone, without a terminal.
A process of an earlier run whose only tie is its working directory and below which no counted process is running at that moment (for example a step's make between two tools) is left alone.

If the wrapper and its watchman are both killed with SIGKILL (for example a kill of every process in the checkout), the run's processes below the step's make keep running, and only the check at the next start finds them.
A process that has dropped its environment and has no path of the checkout as its working directory, open file or argument is not found at all.
Only a cgroup of its own for the run (for example ``systemd-run --scope``) would close these cases, and the build machine does not run systemd as init, so none is used.
