"""Fixtures for running the flow checks under pytest"""

import pytest


@pytest.fixture
def work(tmp_path):
    return tmp_path


def pytest_configure(config):
    # Ignore the path that test_good hands on to test_bad when run as a script
    config.addinivalue_line("filterwarnings", "ignore::pytest.PytestReturnNotNoneWarning")


@pytest.hookimpl(wrapper=True)
def pytest_pyfunc_call(pyfuncitem):
    """Fail a test when one of its checks printed FAIL, since the checks count rather than raise."""
    before = getattr(pyfuncitem.module, "failed", 0)
    result = yield
    after = getattr(pyfuncitem.module, "failed", 0)
    if after != before:
        pytest.fail(f"{after - before} checks of this test failed, see its FAIL lines", pytrace=False)
    return result


@pytest.fixture(scope="module")
def routed_probe(request, tmp_path_factory):
    """The survey probe, synthesized and routed once for the module."""
    work = tmp_path_factory.mktemp("survey")
    folder = request.module.route_probe(work)
    if folder is None:
        pytest.fail("survey probe not routed")
    return work, folder


@pytest.fixture
def folder(routed_probe):
    return routed_probe[1]


@pytest.fixture
def sdf(request, routed_probe):
    work, folder = routed_probe
    request.module.survey(folder, "--work", str(work / "sdf"), "--output", str(work / "survey.txt"))
    path = work / "sdf" / "routed.sdf"
    if not path.exists():
        pytest.fail("SDF of the survey probe not written")
    return path
