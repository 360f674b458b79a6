import throughput


def test_chosen_depth_holds_line_rate():
    result = throughput.run(6, 5, "even", warmup=2000, window=6000)
    assert result["writes"] >= 1.955
    assert abs(result["reads"] - result["writes"]) < 0.01


def test_shallow_buffer_is_credit_bound():
    result = throughput.run(2, 5, "even", warmup=2000, window=6000)
    assert result["writes"] < 4 * 2 / 5 * 2


def test_far_stage_holds_line_rate():
    result = throughput.run(6, 6, "even", warmup=2000, window=6000, far_stage=True)
    assert result["writes"] >= 1.955
