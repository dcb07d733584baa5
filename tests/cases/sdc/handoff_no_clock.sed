# Bad hand-off SDC: the clock is not created, so no register is timed and no port delay has its clock.
/^create_clock /d
