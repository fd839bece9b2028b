# Expects a failing bar 2 of the passing inputs, so the test itself must report a miss
case good_called_failing {PASS FAIL PASS PASS} {} {}
