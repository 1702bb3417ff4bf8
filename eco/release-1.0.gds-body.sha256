6442aebce07db5b9e425c97625e7aff29a3f44b4ee0e2df82a2b4dc2b5409c93  awg_top.gds
