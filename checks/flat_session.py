"""Inputs and timer sessions of the flat checks: the top's final netlist with
the tile's linked into every tile instance."""
import os
import shlex
import shutil
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

# A flat bound session took just over 30 minutes at two threads on a
# shared machine (release 1.4), and ended a run that had read everything else
SESSION_LIMIT_S = 3600


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def newer(path, than):
    return os.path.getmtime(path) >= os.path.getmtime(than)


def tile_spef(tile_dir):
    """Parasitics of the tile's final database.

    The ECO stage writes final.spef only when it repaired something. When it
    found nothing to repair, final.odb is the finish stage's database and
    9_finish.spef belongs to it."""
    final = need_file(os.path.join(tile_dir, "final.odb"))
    repaired = os.path.join(tile_dir, "final.spef")
    if os.path.isfile(repaired) and newer(repaired, final):
        return repaired
    log = need_file(os.path.join(tile_dir, "eco.log"))
    if "ECO: nothing to repair" not in open(log).read():
        raise CheckError("%s has no parasitics newer than it, and %s does not say the ECO left it unchanged"
                         % (final, log))
    finish = need_file(os.path.join(tile_dir, "9_finish.spef"))
    if not newer(final, os.path.join(tile_dir, "9_finish.odb")):
        raise CheckError("%s is older than the finish stage's database" % final)
    return finish


def top_spef(top_dir):
    final = need_file(os.path.join(top_dir, "final.odb"))
    spef = need_file(os.path.join(top_dir, "final.spef"))
    if not newer(spef, final):
        raise CheckError("%s is older than %s" % (spef, final))
    return spef


def layout_of(netlist):
    """The hash and name of the DEF that a netlist was written from, as
    recorded beside it."""
    record = netlist + ".layout"
    if not os.path.isfile(record):
        return "layout not recorded"
    digest, name = open(record).read().split()[:2]
    return "from %s, sha256 %s" % (name, digest[:16])


def snapshot(path, work):
    """A copy of a layout file, so that a flow run that rewrites it during
    the check cannot mix two layouts in one session."""
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
    shutil.copyfile(path, copy)
    return copy


def flat_environment(args):
    """FLAT_* variables of checks/flat_load.tcl

    Each netlist must be newer than its level's final database, since it is
    written from the DEF of that database. Parasitics given by name are
    taken as they are."""
    spefs = []
    for netlist, folder, spef, pick in ((args.top_netlist, args.top_dir, args.top_spef, top_spef),
                                        (args.tile_netlist, args.tile_dir, args.tile_spef, tile_spef)):
        if spef:
            spefs.append(need_file(spef))
            continue
        if not folder:
            raise CheckError("give a layout folder or parasitics for %s" % netlist)
        if not newer(need_file(netlist), need_file(os.path.join(folder, "final.odb"))):
            raise CheckError("%s is older than %s/final.odb" % (netlist, folder))
        spefs.append(pick(folder))
    args.sources = [args.top_netlist, args.tile_netlist] + spefs
    return {
        "FLAT_TOP": args.top, "FLAT_TILE": args.tile, "FLAT_TILE_COUNT": str(args.tiles),
        "FLAT_TOP_NETLIST": snapshot(args.top_netlist, args.work),
        "FLAT_TILE_NETLIST": snapshot(args.tile_netlist, args.work),
        "FLAT_TOP_SPEF": snapshot(spefs[0], args.work),
        "FLAT_TILE_SPEF": snapshot(spefs[1], args.work),
        "FLAT_VT": args.vt, "FLAT_MACROS": args.macros,
    }


def add_arguments(parser):
    parser.add_argument("--timer", required=True, help="timer command line, the script is appended")
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    parser.add_argument("--top", default="minotaur_dg")
    parser.add_argument("--tile", default="minotaur_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-dir", help="the top's layout folder, with final.odb and final.spef")
    parser.add_argument("--tile-dir", help="the tile's layout folder")
    parser.add_argument("--top-spef", help="the top's parasitics, in place of the layout folder's")
    parser.add_argument("--tile-spef", help="the tile's parasitics, in place of the layout folder's")
    parser.add_argument("--vt", default="RVT LVT SLVT")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_256x64")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")


def run_sessions(timer, script, sessions, environment, work, jobs):
    """Runs the script once for each session, a dict of name to extra
    variables, and returns name to (exit code, log text, seconds)."""
    os.makedirs(work, exist_ok=True)

    def one(name):
        env = dict(os.environ, **environment, **sessions[name])
        log = os.path.join(work, name + ".log")
        start = time.time()
        try:
            with open(log, "w") as stream:
                code = subprocess.run(shlex.split(timer) + [script], env=env, stdout=stream,
                                      stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        return name, (code, open(log).read(), time.time() - start)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, sessions))


def summary(text):
    """The key-value pairs of a session's 'summary' line, or None."""
    for line in text.splitlines():
        if line.startswith("summary "):
            words = line.split()[1:]
            return dict(zip(words[::2], words[1::2]))
    return None


def session_failure(name, result):
    """Why a session gave no usable result, or None."""
    code, text, _ = result
    failures = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if failures:
        return "%s: %s" % (name, failures[0][5:])
    if code != 0:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        return "%s: the timer exited with %s: %s" % (name, code, " / ".join(tail))
    if summary(text) is None:
        return "%s: no summary line" % name
    return None
