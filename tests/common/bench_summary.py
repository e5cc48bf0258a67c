def finish(bench, failures):
    for failure in failures:
        print("FAIL " + failure)
    print("%s %s, %d failures" % ("PASS" if not failures else "FAIL", bench, len(failures)))
    return 1 if failures else 0
