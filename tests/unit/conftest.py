def pytest_configure(config):
    config.addinivalue_line("markers", "faults: planted-fault runs too slow for CI (make unit-infra-faults)")
    config.addinivalue_line("markers", "slow: longer sweeps outside CI (make unit-dsp-slow)")
