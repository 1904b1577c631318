"""One simulator run whose log leaves out the memory models' access lines."""
import concurrent.futures
import re
import subprocess

# The memory models print every access, some 10,000 lines a row, so those
# lines are counted and left out of the log.
ACCESS = re.compile(r"^\s*\d+ (Reading|Writing) \S+ addr[01]=")


def run_logged(words, log):
    """Runs the command, writes its output without access lines to log, and
    returns the exit code and the lines kept."""
    lines = []
    accesses = 0
    with subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          errors="replace") as process:
        for line in process.stdout:
            if ACCESS.match(line):
                accesses += 1
            else:
                lines.append(line.rstrip("\n"))
    lines.append(f"{accesses} memory access lines left out")
    log.write_text("\n".join(lines) + "\n")
    return process.returncode, lines


def each_size(job, sizes, jobs):
    """Runs job(size) for every size, jobs at a time, and yields each size
    with its result, in the order of sizes."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        yield from zip(sizes, pool.map(job, sizes))
