"""Model test setup"""

import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# Keep bytecode out of the tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from sonar import tables  # noqa: E402

RESULTS = {"passed": 0, "failed": 0}


# Report one line per check
def pytest_configure(config):
    config.option.verbose = max(config.option.verbose, 1)


# Count checks. A skipped check is counted as failed, because a check that cannot run must never pass.
def pytest_runtest_logreport(report):
    if report.when == "call" and report.passed:
        RESULTS["passed"] += 1
    elif report.failed or report.skipped:
        RESULTS["failed"] += 1


def pytest_collectreport(report):
    if report.failed:
        RESULTS["failed"] += 1


def pytest_sessionfinish(session, exitstatus):
    if RESULTS["failed"] and session.exitstatus == 0:
        session.exitstatus = 1


def pytest_unconfigure(config):
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")


# Production and short tables, built once

def timed_table(label, **options):
    start = time.monotonic()
    table = tables.generate(**options)
    print(f"\n  built {label} table, {len(table.records)} records in {time.monotonic() - start:.1f} s")
    return table


@pytest.fixture(scope="session")
def table_1500_256():
    return timed_table("256-beam 1,500 m/s", sound_speed=1500.0, beams=256)


@pytest.fixture(scope="session")
def table_1400_280():
    return timed_table("280-beam 1,400 m/s", sound_speed=1400.0, beams=280)


@pytest.fixture(scope="session")
def table_short_280():
    return timed_table("short 280-beam", sound_speed=1400.0, beams=280, last_sample=440)


@pytest.fixture(scope="session")
def table_aperture():
    return timed_table("F-number 25", sound_speed=1500.0, beams=256, f_number=25.0, last_sample=440)
