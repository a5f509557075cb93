// CORE RESET WITH HEALTHY LINKS
// Included by harness.cpp ahead of build_sequence. The host writes RESET bit 1
// once with no event open (core_reset_idle) and once while the links send
// (core_reset_traffic). Every link must be booked from the next trigger on,
// with no exclusion by the link monitor or the builder.

#pragma once

namespace core_reset {

constexpr int traffic_reset_event = 3;         // the reset lands in this event's fragment of link 0
constexpr int traffic_events_after = 8;        // events that must follow the reset
constexpr uint64_t idle_trigger_delay_ps = 20'000'000;
constexpr uint64_t first_trigger_limit_ps = 20'000'000;

static bool active = false;
static bool traffic = false;
static uint64_t asserted_ps = 0, released_ps = 0, reply_ps = 0;
static int fired_at_assert = -1, fired_at_release = -1;
static int fragment_clocks[8], refused_words[8];
static std::set<uint32_t> closed_before;       // summaries in before the reset write
static uint32_t exclusions_before[8], exclusions_after[8], link_state_after[8];
static uint32_t builder_exclusions_before = 0, builder_exclusions_after = 0, discarded_after = 0;
static bool idle_at_write = false, before_read = false, after_read = false;

// Fired before the release and not closed before the reset write, so its
// fragments, summary and counts may be lost
static bool lenient(uint32_t event) {
    return active && fired_at_release >= 0 && event < uint32_t(fired_at_release) && !closed_before.count(event);
}

static bool touched() { return active && asserted_ps != 0; }

// Triggers one at a time, 6 to 11 us after the one before, plus the trigger
// source's 1 us poll
static int paced_fired = 0;
static uint64_t next_trigger_ps = 0;
static uint32_t pace_state = 0x2545F491u;

static void pace(int limit) {
    if (triggers_fired != paced_fired) {
        paced_fired = triggers_fired;
        pace_state = pace_state * 1664525u + 1013904223u;
        next_trigger_ps = now_ps + (6 + (pace_state >> 8) % 6) * 1'000'000ull;
    }
    if (triggers_allowed == triggers_fired && triggers_allowed < limit && now_ps >= next_trigger_ps)
        triggers_allowed++;
}

static Step paced_until(int limit, std::function<bool()> condition) {
    return [limit, condition] {
        pace(limit);
        return condition();
    };
}

static Step read_counters(bool after) {
    std::vector<Operation> reads;
    for (int k = 0; k < links; k++) reads.push_back({false, uint32_t(reg::exclusions + k), 0});
    reads.push_back({false, reg::builder_exclusions, 0});
    if (after) {
        for (int k = 0; k < links; k++) reads.push_back({false, uint32_t(reg::link_state + k), 0});
        reads.push_back({false, reg::fragments_discarded, 0});
    }
    return run_request(client_a, reads, [after](const auto& answered) {
        for (const Operation& operation : answered)
            if (operation.error) fail("register %06x answered with an error", operation.address);
        uint32_t* list = after ? exclusions_after : exclusions_before;
        for (int k = 0; k < links; k++) list[k] = answered[k].data;
        (after ? builder_exclusions_after : builder_exclusions_before) = answered[links].data;
        if (after) {
            for (int k = 0; k < links; k++) link_state_after[k] = answered[links + 1 + k].data;
            discarded_after = answered[2 * links + 1].data;
            after_read = true;
            note("after the core reset: FRAGMENTS_DISCARDED %u", discarded_after);
        } else {
            before_read = true;
        }
        std::string text;
        for (int k = 0; k < links; k++) text += " " + std::to_string(answered[k].data);
        note("%s the core reset: builder exclusions %u, EXCLUSIONS 0 to %d:%s", after ? "after" : "before",
             answered[links].data, links - 1, text.c_str());
    });
}

// RESET bit 1, with the builder's event pointers read just ahead of it
static Step reset_request() {
    auto started = std::make_shared<bool>(false);
    return [started] {
        if (traffic) pace(int(config["events"]));
        if (!*started) {
            if (client_a.waiting) return false;
            closed_before.clear();
            for (const auto& entry : summaries) closed_before.insert(entry.first);
            std::vector<Operation> request = {
                {false, reg::oldest_event, 0}, {false, reg::builder_next_event, 0}, {true, reg::reset, 2}};
            client_a.start(request, [](const auto& answered) {
                reply_ps = now_ps;
                idle_at_write = answered[0].data == answered[1].data;
                note("core reset written: OLDEST_EVENT %u, BUILDER_NEXT_EVENT %u just ahead of it",
                     answered[0].data, answered[1].data);
                if (answered[2].error) fail("reset register write answered with an error");
            });
            *started = true;
            return false;
        }
        return !client_a.waiting;
    };
}

static void run_steps(const std::string& scenario) {
    if (scenario != "core_reset_idle" && scenario != "core_reset_traffic") return;
    active = true;
    traffic = scenario == "core_reset_traffic";
    int events = int(config["events"]);

    steps.push_back([] {
        triggers_allowed = 0;
        return true;
    });
    steps.push_back(read_counters(false));

    if (!traffic) {
        // One event closed, the reset with none open, one trigger 20 us after the reply
        steps.push_back([] {
            triggers_allowed = 1;
            return true;
        });
        steps.push_back(wait_for([] { return summaries.count(event_number(0)) > 0; }, 500'000'000,
                                 "summary of the first event"));
        steps.push_back(reset_request());
        steps.push_back(wait_until_relative(idle_trigger_delay_ps));
        steps.push_back([] {
            triggers_allowed = 2;
            note("one trigger allowed %.1f us after the reset reply", (now_ps - reply_ps) / 1e6);
            return true;
        });
        steps.push_back(wait_for([] { return summaries.count(event_number(1)) > 0; }, 500'000'000,
                                 "summary of the event after the core reset"));
        steps.push_back([] {
            paced_fired = triggers_fired;
            next_trigger_ps = now_ps;
            return true;
        });
        steps.push_back(paced_until(events, [events] { return triggers_allowed >= events; }));
        return;
    }

    // Paced triggers, the reset written as link 0 starts one fragment
    steps.push_back(paced_until(traffic_reset_event + 1, [] {
        return fragments_started[0] > fragments_finished[0] && sending_event[0] == traffic_reset_event;
    }));
    steps.push_back(reset_request());
    steps.push_back(paced_until(events, [events] { return triggers_allowed >= events; }));
}

static void check_steps() {
    if (active) steps.push_back(read_counters(true));
}

static void checks() {
    if (!active) return;
    if (!asserted_ps || !released_ps) {
        fail("core reset: the reset pulse was not seen");
        return;
    }
    note("core reset asserted at %.3f us and released at %.3f us, %d and %d triggers fired by then",
         asserted_ps / 1e6, released_ps / 1e6, fired_at_assert, fired_at_release);

    // The case must have met the condition that the run stands for
    if (!traffic && !idle_at_write) fail("core reset: an event was open when the reset was written");
    if (traffic) {
        int sending = 0;
        for (int k = 0; k < links; k++) {
            note("link %d: %d link clocks of the core reset pulse inside a fragment, %d words refused",
                 k, fragment_clocks[k], refused_words[k]);
            if (fragment_clocks[k]) sending++;
        }
        if (!sending) fail("core reset: no link sent a fragment during the pulse, the run shows nothing");
        int after = int(config["events"]) - fired_at_release;
        if (after < traffic_events_after)
            fail("core reset: %d events fired after the release, expected at least %d", after,
                 traffic_events_after);
    }
    uint32_t first_after = uint32_t(fired_at_release);
    if (first_after >= expected_events.size() || !trigger_times.count(event_number(int(first_after))))
        fail("core reset: no trigger after the release");
    else if (traffic && trigger_times[event_number(int(first_after))] > released_ps + first_trigger_limit_ps)
        fail("core reset: first trigger %.1f us after the release, expected within %.0f us",
             (trigger_times[event_number(int(first_after))] - released_ps) / 1e6, first_trigger_limit_ps / 1e6);

    // Every event fired after the release books every case link
    for (const auto& [event, summary] : summaries) {
        if (event < first_after) continue;
        std::string states;
        bool all_in = true;
        for (int k = 0; k < links; k++) {
            states += " " + std::to_string(summary.state[k]);
            if (summary.state[k] != 0) all_in = false;
        }
        if (!all_in)
            fail("event %06x after the core reset: link states%s, expected every link 0", event, states.c_str());
    }

    // The builder excludes no case link (LINK_STATE k mode, probed on every change)
    for (int k = 0; k < links; k++)
        for (const LinkChange& change : link_changes[k]) {
            if (change.time < asserted_ps) continue;
            if (change.source == 1 && change.value != 0)
                fail("link %d: builder mode %d %.3f us after the core reset was asserted", k, change.value,
                     (change.time - asserted_ps) / 1e6);
        }

    if (!before_read || !after_read) {
        fail("core reset: exclusion counters not read before and after the reset");
        return;
    }
    for (int k = 0; k < links; k++) {
        if (exclusions_after[k] != exclusions_before[k])
            fail("link %d: EXCLUSIONS went from %u to %u across the core reset", k, exclusions_before[k],
                 exclusions_after[k]);
        if ((link_state_after[k] >> 24 & 3) != 0)
            fail("link %d: LINK_STATE %08x at the end, mode not 0", k, link_state_after[k]);
    }
    // The builder's counters restart with the core, and only the links the
    // host left disabled may be excluded again
    if (builder_exclusions_after > uint32_t(8 - links))
        fail("BUILDER_EXCLUSIONS reads %u after the core reset, at most %d for the disabled links",
             builder_exclusions_after, 8 - links);
    if (!traffic && discarded_after != 0)
        fail("FRAGMENTS_DISCARDED reads %u after a core reset with no fragment in flight", discarded_after);
}

}  // namespace core_reset

extern "C" void tb_core_reset_asserted(int fired) {
    if (!core_reset::active || !session_open) return;
    core_reset::asserted_ps = sim_ps();
    core_reset::fired_at_assert = fired;
}

extern "C" void tb_core_reset_traffic(int link, int clocks, int refused, int fired) {
    if (!core_reset::active || !core_reset::asserted_ps || link < 0 || link > 7) return;
    core_reset::released_ps = sim_ps();
    core_reset::fired_at_release = fired;
    core_reset::fragment_clocks[link] = clocks;
    core_reset::refused_words[link] = refused;
}
