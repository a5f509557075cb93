// BUSY SCENARIO
// Included by harness.cpp ahead of build_sequence. Acknowledges are held off
// from the start of the run while records reach the ring faster than Ethernet
// carries them. BUSY_RESERVE and the case's record limit leave only part of
// the ring usable, so busy rises once that part has filled. Triggers fired
// during busy must be refused, counted and never reach the front-ends, and
// busy must fall once the host acknowledges again.

#pragma once

namespace busy {

constexpr uint64_t ring_words = 1ull << 23;
constexpr int probes = 6;

static uint32_t reserve = 0;            // BUSY_RESERVE written, k
static uint64_t usable = 0;             // ring words usable with no event open
static int probes_pending = 0;
static int probes_fired = 0;
static uint32_t events_before = 0;
static int triggers_seen_before = 0;
static uint64_t resumed_at = 0;

// Polls a list of registers every 5 us until the check accepts the answers
static Step poll_until(std::vector<Operation> reads, std::function<bool(const std::vector<Operation>&)> accept,
                       uint64_t limit_us, std::string what) {
    auto done = std::make_shared<bool>(false);
    auto first = std::make_shared<uint64_t>(0);
    auto last = std::make_shared<uint64_t>(0);
    return [=] {
        if (*done) return true;
        if (*first == 0) *first = now_ps;
        if (now_ps - *first > limit_us * 1'000'000) {
            fail("busy scenario: %s not seen within %" PRIu64 " us", what.c_str(), limit_us);
            return true;
        }
        if (client_a.waiting || now_ps - *last < 5'000'000) return false;
        *last = now_ps;
        client_a.start(reads, [done, accept](const auto& answered) {
            for (const Operation& operation : answered)
                if (operation.error) fail("busy scenario: register %06x answered an error", operation.address);
            if (accept(answered)) *done = true;
        });
        return false;
    };
}

}  // namespace busy

extern "C" int tb_busy_probe() {
    if (busy::probes_pending == 0) return 0;
    busy::probes_pending--;
    busy::probes_fired++;
    note("busy scenario: trigger %d fired while busy", busy::probes_fired);
    return 1;
}

// Before the run: the reserve that leaves part of the ring usable
static void busy_setup_steps() {
    busy::reserve = uint32_t(option_number("busy_reserve", 21));
    uint64_t reserve_words = (busy::reserve + 1) * shell::largest_event(uint64_t(config["record_limit"])) + 9216;
    if (reserve_words >= busy::ring_words) {
        fail("busy scenario: reserve of %" PRIu64 " words leaves no ring", reserve_words);
        return;
    }
    busy::usable = busy::ring_words - reserve_words;
    steps.push_back(run_request(client_a, {{true, reg::busy_reserve, busy::reserve}},
                                expect_no_error("BUSY_RESERVE")));
    steps.push_back(wait_until_relative(2'000'000));
    steps.push_back(run_request(client_a, {{false, reg::reserve_words, 0}}, [reserve_words](const auto& answered) {
        note("busy scenario: RESERVE_WORDS %u, %" PRIu64 " ring words usable with no event open",
             answered[0].data, busy::usable);
        if (answered[0].error || answered[0].data != reserve_words)
            fail("busy scenario: RESERVE_WORDS reads %u, expected (1 + %u) S + 9,216 = %" PRIu64, answered[0].data,
                 busy::reserve, reserve_words);
    }));
}

// During the run: the ring fills, triggers during busy, then acknowledges again
static void busy_run_steps() {
    using namespace busy;
    steps.push_back(poll_until({{false, reg::ring_fill, 0}, {false, reg::busy_status, 0},
                                {false, reg::triggers_refused_busy, 0}, {false, reg::next_event, 0}},
                               [](const auto& answered) {
        if (answered[0].data <= usable || !(answered[1].data & 0x8) || board_busy == 0) return false;
        note("busy scenario: ring fill %u words above the %" PRIu64 " usable, BUSY_STATUS %02x, %u triggers "
             "refused so far, next event %u", answered[0].data, usable, answered[1].data, answered[2].data,
             answered[3].data);
        if (answered[2].data != 0) fail("busy scenario: %u triggers refused before any was fired during busy",
                                        answered[2].data);
        events_before = answered[3].data;
        return true;
    }, 3000, "ring fill above the usable part with the reserve holding busy"));

    // Triggers while busy
    steps.push_back([] {
        for (int k = 0; k < links; k++) triggers_seen_before += triggers_seen[k];
        probes_pending = probes;
        return true;
    });
    steps.push_back([] { return probes_pending == 0; });
    steps.push_back(wait_until_relative(10'000'000));
    steps.push_back(run_request(client_a, {{false, reg::triggers_refused_busy, 0}, {false, reg::refused_triggers, 0},
                                           {false, reg::next_event, 0}, {false, reg::busy_status, 0}},
                                [](const auto& answered) {
        int seen = 0;
        for (int k = 0; k < links; k++) seen += triggers_seen[k];
        note("busy scenario: after %d triggers during busy, TRIGGERS_BUSY %u, REFUSED_TRIGGERS %u, next event %u, "
             "BUSY_STATUS %02x", probes_fired, answered[0].data, answered[1].data, answered[2].data,
             answered[3].data);
        if (answered[0].data != uint32_t(probes_fired))
            fail("busy scenario: TRIGGERS_BUSY %u after %d triggers during busy", answered[0].data, probes_fired);
        if (answered[1].data != uint32_t(probes_fired))
            fail("busy scenario: REFUSED_TRIGGERS %u after %d triggers refused by the reserve", answered[1].data,
                 probes_fired);
        if (answered[2].data != events_before)
            fail("busy scenario: next event moved from %u to %u with every trigger refused", events_before,
                 answered[2].data);
        if (seen != triggers_seen_before)
            fail("busy scenario: %d trigger messages reached the front-ends during busy", seen - triggers_seen_before);
        if (!(answered[3].data & 0x8) || board_busy == 0)
            fail("busy scenario: busy fell with acknowledges still held (BUSY_STATUS %02x)", answered[3].data);
    }));

    // Acknowledges resume, and busy must fall
    steps.push_back([] {
        holdoff_end_ps = now_ps;
        resumed_at = now_ps;
        note("busy scenario: acknowledges resume");
        return true;
    });
    steps.push_back([] {
        if (board_busy == 0) {
            note("busy scenario: busy fell %.1f us after the acknowledges resumed", (now_ps - resumed_at) / 1e6);
            return true;
        }
        if (now_ps - resumed_at > 1'000'000'000ull) {
            fail("busy scenario: busy still high 1 ms after the acknowledges resumed");
            return true;
        }
        return false;
    });
}

// After the records: the buffer's account of the run
static void busy_check_steps() {
    using namespace busy;
    steps.push_back(run_request(client_a, {{false, reg::ring_peak, 0}, {false, reg::busy_time, 0},
                                           {false, reg::wait_time, 0}, {false, reg::triggers_refused_busy, 0},
                                           {false, reg::refused_triggers, 0}, {false, reg::next_event, 0}},
                                [](const auto& answered) {
        note("busy scenario: RING_PEAK %u, BUSY_TIME %u us, WAIT_TIME %u us, TRIGGERS_BUSY %u, "
             "REFUSED_TRIGGERS %u, next event %u", answered[0].data, answered[1].data, answered[2].data,
             answered[3].data, answered[4].data, answered[5].data);
        if (answered[0].data <= usable)
            fail("busy scenario: RING_PEAK %u, not above the %" PRIu64 " usable words", answered[0].data, usable);
        if (answered[1].data == 0 || answered[1].data > now_ps / 1'000'000)
            fail("busy scenario: BUSY_TIME %u us", answered[1].data);
        if (answered[2].data != 0) fail("busy scenario: WAIT_TIME %u us with the ring far from full", answered[2].data);
        if (answered[3].data != uint32_t(probes_fired) || answered[4].data != uint32_t(probes_fired))
            fail("busy scenario: %u and %u triggers refused at the end, %d fired during busy", answered[3].data,
                 answered[4].data, probes_fired);
        if (answered[5].data != uint32_t(config["events"]))
            fail("busy scenario: next event %u after the %ld events of the case", answered[5].data, config["events"]);
        if (probes_fired != probes) fail("busy scenario: %d of %d triggers fired during busy", probes_fired, probes);
    }));
}
