#!/usr/bin/env python3
# ============================================================================
# release_hashes.py  Stage databases against a release's hash record
# ============================================================================
"""Usage:
  release_hashes.py record BUILD [OTHER_BUILD ...] > runs/release_X.sha1
  release_hashes.py check RECORD BUILD LEVEL [LEVEL ...]
  release_hashes.py check-file RECORD BUILD PATH

record hashes every stage database, netlist and GDS of both levels in BUILD
(the build folder of a release run). A file that another build of the same
commit wrote differently is listed again with that build's hash, as a second
form that is accepted. A global route database (5_1_grt.odb) is also
recorded by its content, the SHA-1 of the DEF and the route guides that
scripts/grt_content.tcl writes from it, on a line that ends in 'content'.
check compares the same files of the named levels in BUILD with RECORD,
prints one line for each, and exits with 1 when a file is missing,
unreadable or matches no recorded form. A global route database whose bytes
match no recorded form passes when its content matches the recorded
content. check-file compares one file, PATH relative to BUILD, the same way.
The content needs OpenROAD ($SVW_OPENROAD, else openroad on the PATH); a
content that cannot be written fails.
"""

import hashlib
import os
import shlex
import subprocess
import sys
import tempfile

LEVELS = ("svw", "svw_strip")
VARIANTS = ("base", "eco")
RESULTS = "results/asap7/svw"
# The synthesis netlist is left out, since its source attributes hold the
# checkout's path; the synthesis database that follows it is compared.
NETLISTS = ("3_scan.v", "6_final.v")
# Global route databases differ between builds of one commit in a stored
# table that the DEF, the route guides and every later stage leave
# unchanged (release 1.0 record, section 2; release 1.1 record, section 2).
CONTENT = ("5_1_grt.odb",)
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grt_content.tcl")


def digest(path):
    """SHA-1 of a file; of a GDS, with the dates of its library and cells set to zero."""
    with open(path, "rb") as handle:
        data = handle.read()
    hasher = hashlib.sha1()
    if not path.endswith(".gds"):
        hasher.update(data)
        return hasher.hexdigest()
    view = memoryview(data)
    start = index = 0
    while index + 4 <= len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            raise SystemExit("release_hashes: %s has a record of length %d at byte %d" % (path, length, index))
        # BGNLIB and BGNSTR carry the dates
        if data[index + 2] in (0x01, 0x05):
            hasher.update(view[start:index + 4])
            hasher.update(bytes(length - 4))
            start = index + length
        index += length
    hasher.update(view[start:])
    return hasher.hexdigest()


def content_digest(path):
    """SHA-1 of the DEF and the route guides that grt_content.tcl writes from a database."""
    openroad = shlex.split(os.environ.get("SVW_OPENROAD", "openroad"))
    with tempfile.TemporaryDirectory(prefix="grt_content.") as out:
        env = dict(os.environ, SVW_GRT_DB=path, SVW_GRT_OUT=out)
        command = openroad + ["-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT]
        try:
            result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    universal_newlines=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit("release_hashes: the content of %s could not be written: %s" % (path, error))
        if result.returncode != 0 or "grt_content:" not in result.stdout:
            raise SystemExit("release_hashes: the content of %s could not be written:\n%s" % (path, result.stdout[-2000:]))
        hasher = hashlib.sha1()
        for name in ("design.def", "guides.txt"):
            part = os.path.join(out, name)
            if not os.path.isfile(part) or os.path.getsize(part) == 0:
                raise SystemExit("release_hashes: grt_content.tcl wrote no %s for %s" % (name, path))
            with open(part, "rb") as handle:
                hasher.update(name.encode() + b"\0")
                hasher.update(handle.read())
        return hasher.hexdigest()


def files(build, level):
    """Relative paths of the recorded files of one level, in a fixed order."""
    found = []
    for variant in VARIANTS:
        folder = os.path.join(build, level, RESULTS, variant)
        if not os.path.isdir(folder):
            raise SystemExit("release_hashes: %s is missing" % folder)
        for name in sorted(os.listdir(folder)):
            if name.endswith(".odb") or name in NETLISTS or name == "6_final.gds":
                found.append(os.path.join(level, RESULTS, variant, name))
    return found


def print_forms(builds, path, hasher, suffix=""):
    """One record line for each distinct form of a file, the reference build's first."""
    seen = []
    for build in builds:
        full = os.path.join(build, path)
        if build != builds[0] and not os.path.isfile(full):
            continue
        form = hasher(full)
        if form not in seen:
            seen.append(form)
            print("%s %s%s" % (path, form, suffix))


def record(builds):
    reference = builds[0]
    print("# Generated by scripts/release_hashes.py record from a release run's build folder.")
    print("# level/variant/file, then SHA-1 (of a GDS with its dates set to zero); a line that ends in")
    print("# 'content' gives the SHA-1 of a global route database's DEF and route guides (grt_content.tcl).")
    for level in LEVELS:
        for path in files(reference, level):
            print_forms(builds, path, digest)
            if os.path.basename(path) in CONTENT:
                print_forms(builds, path, content_digest, " content")


def read_record(record_path):
    """Recorded SHA-1 forms of each file, and the recorded content forms."""
    forms = {}
    contents = {}
    with open(record_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (2, 3) or len(fields[1]) != 40 or (len(fields) == 3 and fields[2] != "content"):
                raise SystemExit("release_hashes: %s line %d is not 'path sha1 [content]': %s" % (record_path, number, line))
            if len(fields) == 3:
                if os.path.basename(fields[0]) not in CONTENT:
                    raise SystemExit("release_hashes: %s line %d records content of a file that has none: %s"
                                     % (record_path, number, line))
                contents.setdefault(fields[0], []).append(fields[1])
            else:
                forms.setdefault(fields[0], []).append(fields[1])
    for path in contents:
        if path not in forms:
            raise SystemExit("release_hashes: %s records the content of %s but not its SHA-1" % (record_path, path))
    for path in forms:
        if os.path.basename(path) in CONTENT and path not in contents:
            raise SystemExit("release_hashes: %s records no content of %s" % (record_path, path))
    return forms, contents


def check_one(build, path, forms, contents):
    """Prints the verdict of one recorded file; True when it matches a recorded form."""
    full = os.path.join(build, path)
    if not os.path.isfile(full):
        print("MISSING %s" % path)
        return False
    sha = digest(full)
    if sha == forms[path][0]:
        print("SAME    %s %s" % (path, sha[:12]))
        return True
    if sha in forms[path]:
        print("SAME    %s %s (second recorded form)" % (path, sha[:12]))
        return True
    recorded = " or ".join(form[:12] for form in forms[path])
    if path in contents:
        content = content_digest(full)
        if content in contents[path]:
            print("SAME    %s %s, recorded %s; content %s, DEF and route guides equal the record's"
                  % (path, sha[:12], recorded, content[:12]))
            return True
        print("DIFFERS %s %s, recorded %s; content %s, recorded %s"
              % (path, sha[:12], recorded, content[:12], " or ".join(form[:12] for form in contents[path])))
        return False
    print("DIFFERS %s %s, recorded %s" % (path, sha[:12], recorded))
    return False


def check(record_path, build, levels):
    forms, contents = read_record(record_path)
    failed = 0
    checked = 0
    for level in levels:
        recorded = sorted(path for path in forms if path.startswith(level + "/"))
        if not recorded:
            print("MISSING %s: no recorded file of this level" % level)
            failed += 1
            continue
        built = set(files(build, level))
        for path in recorded:
            if os.path.isfile(os.path.join(build, path)):
                checked += 1
            if not check_one(build, path, forms, contents):
                failed += 1
        for path in sorted(built - set(recorded)):
            print("NEW     %s (not in the record, not compared)" % path)
    verdict = "PASS" if failed == 0 and checked > 0 else "FAIL"
    print("RELEASE HASHES %s: %d files compared, %d missing or different" % (verdict, checked, failed))
    return 0 if verdict == "PASS" else 1


def check_file(record_path, build, path):
    forms, contents = read_record(record_path)
    if path not in forms:
        print("MISSING %s: not in the record" % path)
        same = False
    else:
        same = check_one(build, path, forms, contents)
    print("RELEASE HASHES %s: 1 file compared" % ("PASS" if same else "FAIL"))
    return 0 if same else 1


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "record":
        record(sys.argv[2:])
        return 0
    if len(sys.argv) >= 5 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3], sys.argv[4:])
    if len(sys.argv) == 5 and sys.argv[1] == "check-file":
        return check_file(sys.argv[2], sys.argv[3], sys.argv[4])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
