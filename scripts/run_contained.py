#!/usr/bin/python3
# Contained run of a make target

import argparse
import ctypes
import os
import re
import signal
import sys
import time

PR_SET_PDEATHSIG = 1
PR_SET_CHILD_SUBREAPER = 36
MARKER = "BEARDFISH_RUN"
STOP_SIGNALS = (signal.SIGINT, signal.SIGTERM, signal.SIGHUP)

libc = ctypes.CDLL(None, use_errno=True)
label = "run_contained"
received = []


def say(text):
    print(f"{label}: {text}", file=sys.stderr, flush=True)


def prctl(option, value):
    if libc.prctl(option, value, 0, 0, 0) != 0:
        error = ctypes.get_errno()
        raise OSError(error, f"prctl({option}): {os.strerror(error)}")


# Process table

def parents():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat_file:
                stat = stat_file.read()
        except OSError:
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), fields[0])
    return table


def descendants(root, exclude):
    table = parents()
    children = {}
    for pid, (ppid, _state) in table.items():
        children.setdefault(ppid, []).append(pid)
    found = []
    stack = [root]
    while stack:
        for child in children.get(stack.pop(), []):
            if child in exclude:
                continue
            stack.append(child)
            if table[child][1] != "Z":
                found.append(child)
    return found


def ancestors(pid):
    table = parents()
    chain = set()
    while pid in table and pid not in chain:
        chain.add(pid)
        pid = table[pid][0]
    return chain


def companions():
    """This process, its ancestors, and its siblings in a pipeline (make signoff | tee log)."""
    table = parents()
    chain = ancestors(os.getpid()) - {1}
    group = os.getpgrp()
    siblings = set()
    for pid, (ppid, _state) in table.items():
        try:
            if ppid in chain and os.getpgid(pid) == group:
                siblings.add(pid)
        except ProcessLookupError:
            pass
    return chain | siblings


def command(pid, width=150):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline_file:
            text = " ".join(cmdline_file.read().decode(errors="replace").replace("\0", " ").split())
    except OSError:
        return "?"
    return text if len(text) <= width else text[:width - 3] + "..."


def interactive(pid):
    try:
        return os.readlink(f"/proc/{pid}/fd/0").startswith(("/dev/pts/", "/dev/tty"))
    except OSError:
        return False


def carries(pid, marker):
    try:
        with open(f"/proc/{pid}/environ", "rb") as environ_file:
            return marker.encode() in environ_file.read().split(b"\0")
    except OSError:
        return False


# Ties of a process to the checkout

class Checkout:
    def __init__(self, path):
        self.path = os.path.realpath(path)
        self.roots = sorted({self.path, os.path.realpath(os.path.join(self.path, "build"))})
        names = "|".join(re.escape(root) for root in self.roots)
        self.pattern = re.compile(f"({names})(?=$|[/\\s:,;=\"'])")

    def inside(self, path):
        path = path.removesuffix(" (deleted)")
        return any(path == root or path.startswith(root + "/") for root in self.roots)

    def ties(self, pid):
        """Return the ties found and whether the process could be inspected in full."""
        found = []
        complete = True
        if self.pattern.search(command(pid, width=1 << 20)):
            found.append("command line")
        try:
            if self.inside(os.readlink(f"/proc/{pid}/cwd")):
                found.append("working directory")
            for fd in os.listdir(f"/proc/{pid}/fd"):
                try:
                    if self.inside(os.readlink(f"/proc/{pid}/fd/{fd}")):
                        found.append("open file")
                        break
                except OSError:
                    pass
            with open(f"/proc/{pid}/environ", "rb") as environ_file:
                prefix = f"{MARKER}={self.path}:".encode()
                if any(item.startswith(prefix) for item in environ_file.read().split(b"\0")):
                    found.append("run marker")
        except PermissionError:
            complete = False
        except (FileNotFoundError, ProcessLookupError):
            pass
        return found, complete


def find_others(checkout, exclude):
    """Processes of this user that work in the checkout, apart from ours.

    A process counts when it carries a run's marker, names a path of the checkout in its command line
    or has a file of the checkout open. A process whose only tie is its working directory (a shell, a
    pager, a log reader) counts only when a counted process descends from it and it is not on a
    terminal: it is then the make or shell of an earlier run, listed so that it can be stopped with the
    run's tools. Other such processes are left alone and named in a note.
    """
    others = []
    hidden = []
    idle = []
    uid = os.getuid()
    table = parents()
    ties = {}
    for pid, (_ppid, state) in sorted(table.items()):
        if pid == 1 or pid in exclude or state == "Z":
            continue
        try:
            if os.stat(f"/proc/{pid}").st_uid != uid:
                continue
        except OSError:
            continue
        found, complete = checkout.ties(pid)
        if found:
            ties[pid] = found
        elif not complete:
            hidden.append(pid)
    counted = {pid for pid, found in ties.items() if found != ["working directory"]}
    holders = set()
    for pid in counted:
        chain = set()
        parent = table.get(pid, (0, ""))[0]
        while parent in table and parent not in chain and parent not in exclude:
            chain.add(parent)
            if ties.get(parent) == ["working directory"] and not interactive(parent):
                holders.add(parent)
            parent = table[parent][0]
    for pid, found in sorted(ties.items()):
        if pid in counted:
            others.append((pid, found))
        elif pid in holders:
            others.append((pid, found + ["parent of a listed process"]))
        else:
            idle.append(pid)
    return others, hidden, idle


# Stopping

def reap(child, status):
    while True:
        try:
            pid, code = os.waitpid(-1, os.WNOHANG)
        except ChildProcessError:
            return status
        if pid == 0:
            return status
        if pid == child:
            status = code


def stop_all(child, status, exclude, marker, grace):
    """Terminate every descendant and every process with this run's marker, then kill what is left."""
    deadline = time.monotonic() + grace
    signalled = set()
    listed = False
    while True:
        status = reap(child, status)
        pids = descendants(os.getpid(), exclude)
        pids += [pid for pid in parents() if pid not in pids and pid not in exclude and carries(pid, marker)]
        if not pids:
            return status
        if not listed:
            say(f"stopping {len(pids)} processes:")
            for pid in pids:
                say(f"  {pid:>7} {command(pid)}")
            listed = True
        late = time.monotonic() > deadline
        for pid in pids:
            if late or pid not in signalled:
                try:
                    os.kill(pid, signal.SIGKILL if late else signal.SIGTERM)
                except ProcessLookupError:
                    pass
                signalled.add(pid)
        time.sleep(0.1)


def watch(pipe, marker, grace):
    """Stop the marked processes if the wrapper dies without saying that it is done.

    The watchman sits in a session of its own, so a SIGKILL to the make's process group leaves it
    alive to clean up. Orphans of a killed wrapper go to init, so they are found by the marker.
    """
    os.setsid()
    os.chdir("/")
    for number in STOP_SIGNALS:
        signal.signal(number, signal.SIG_IGN)
    message = os.read(pipe, 1)
    if message == b"d":
        os._exit(0)
    deadline = time.monotonic() + grace
    listed = False
    while True:
        pids = [pid for pid in parents() if pid != os.getpid() and carries(pid, marker)]
        if not pids:
            say("watchman: nothing of the run is left" if listed else "watchman: the run left no process")
            os._exit(0)
        if not listed:
            say(f"watchman: the wrapper is gone, stopping {len(pids)} processes of its run:")
            for pid in pids:
                say(f"  {pid:>7} {command(pid)}")
            listed = True
        for pid in pids:
            try:
                os.kill(pid, signal.SIGKILL if time.monotonic() > deadline else signal.SIGTERM)
            except ProcessLookupError:
                pass
        time.sleep(0.2)


def on_signal(number, _frame):
    received.append(number)


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--checkout", required=True)
    parser.add_argument("--label", default=label)
    parser.add_argument("--grace", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    label = args.label
    run = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not run:
        parser.error("no command given")
    checkout = Checkout(args.checkout)

    # Check that /proc shows what the guard needs
    if "working directory" not in checkout.ties(os.getpid())[0]:
        say(f"FAIL cannot read the working directory of this process in /proc (run from {checkout.path})")
        return 2

    # Refuse while an earlier run still works in the checkout
    others, hidden, idle = find_others(checkout, companions())
    if hidden:
        say(f"note: {len(hidden)} processes of this user could not be inspected: {' '.join(map(str, hidden))}")
    if idle:
        say(f"note: {len(idle)} processes whose only tie is their working directory are left alone:")
        for pid in idle:
            say(f"  {pid:>7} {command(pid)}")
    if others:
        say(f"FAIL {len(others)} processes still work in {checkout.path}; stop them before you start again:")
        for pid, found in others:
            say(f"  {pid:>7} ({', '.join(found)}) {command(pid)}")
        return 3
    say(f"no other process works in {checkout.path}")

    # Keep orphans as descendants so that they can be found
    prctl(PR_SET_CHILD_SUBREAPER, 1)
    wrapper = os.getpid()
    marker = f"{MARKER}={checkout.path}:{wrapper}"
    environment = dict(os.environ)
    environment[MARKER] = marker.split("=", 1)[1]

    # Start the watchman for the case that the wrapper itself is killed
    read_end, write_end = os.pipe()
    watchman = os.fork()
    if watchman == 0:
        try:
            os.close(write_end)
            watch(read_end, marker, args.grace)
        finally:
            os._exit(1)
    os.close(read_end)

    # Start the command
    dispositions = {number: signal.getsignal(number) for number in STOP_SIGNALS}
    for number in STOP_SIGNALS:
        signal.signal(number, on_signal)
    child = os.fork()
    if child == 0:
        try:
            os.close(write_end)
            for number, disposition in dispositions.items():
                signal.signal(number, disposition)

            # Ask for SIGTERM when the wrapper dies, which GNU make passes on to its own jobs
            prctl(PR_SET_PDEATHSIG, signal.SIGTERM)
            if os.getppid() == wrapper:
                os.execvpe(run[0], run, environment)
        except OSError as error:
            print(f"{label}: cannot start {run[0]}: {error}", file=sys.stderr)
        finally:
            os._exit(127)
    say(f"started {' '.join(run)} (pid {child}, watchman {watchman})")

    # Wait for the command or a stop signal
    status = None
    while status is None and not received:
        status = reap(child, None)
        time.sleep(0.2)
    if received:
        say(f"received {signal.Signals(received[0]).name}")

    # Stop what is left
    status = stop_all(child, status, {watchman}, marker, args.grace)
    os.write(write_end, b"d")
    os.close(write_end)
    try:
        os.waitpid(watchman, 0)
    except ChildProcessError:
        pass
    for pid, found in find_others(checkout, companions())[0]:
        say(f"warning: {pid} ({', '.join(found)}) still works in the checkout: {command(pid)}")

    # Exit with the command's status, or die by the stop signal
    if received:
        say("stopped")
        number = received[0]
        signal.signal(number, signal.SIG_DFL)
        os.kill(os.getpid(), number)
        return 128 + number
    if status is None:
        return 1
    return os.waitstatus_to_exitcode(status) if os.WIFEXITED(status) else 128 + os.WTERMSIG(status)


if __name__ == "__main__":
    sys.exit(main())
