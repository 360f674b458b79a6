import throughput


def test_chosen_depth_holds_line_rate():
    result = throughput.run(6, 5, "even", warmup=2000, window=6000)
    assert result["writes"] >= 1.96
    assert result["reads"] >= 1.96
    assert abs(result["reads"] - result["writes"]) < 0.01


def test_shallow_buffer_is_credit_bound():
    # four credits a port cover at most four cells of a 5-cycle loop
    result = throughput.run(2, 5, "even", warmup=2000, window=6000)
    assert result["writes"] <= 2 * 4 / 5


def test_far_stage_holds_line_rate():
    result = throughput.run(6, 6, "even", warmup=2000, window=6000, far_stage=True)
    assert result["writes"] >= 1.96
