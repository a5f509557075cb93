// LINK FAULTS: EXCLUSION, CLOSING WITHOUT THE LINK AND REJOIN

#include <algorithm>

enum { NOTE_MUTED = 11 };

static const uint64_t exclusion_limit_ps = 10'000'000;     // requirement: excluded within 10 us

static uint64_t sim_ps() { return context->time(); }

// Changes of the included bit of LINK_STATUS (source 0) and of the builder's
// mode in LINK_STATE k (source 1)
struct LinkChange {
    uint64_t time;
    int source;
    int value;
};
static std::vector<LinkChange> link_changes[8];

static int fault_link = -1;
static std::string fault_kind;
static uint64_t fault_start_ps = 0, fault_end_ps = 0;
static int fault_event = -1;

// Mid-run silence: the front-end drops its fragments and sends idles only
static bool muting = false;
static std::vector<uint32_t> muted_events;

static uint32_t end_counters[5];           // EXCLUSIONS k, LINK_STATE k, builder exclusions, timeouts, discarded
static uint32_t start_counters[2];         // builder exclusions and timeouts before the fault
static bool end_counters_read = false;

extern "C" void tb_link_state(int link, int source, int value) {
    link_changes[link & 7].push_back({sim_ps(), source, value});
}

extern "C" int tb_link_muted(int link, int event) {
    return muting && link == fault_link && event >= option_number("muted_from", 1);
}

static void link_fault_note(int link, int kind, int event) {
    if (link != fault_link) return;
    if ((kind == NOTE_DEAD_START || kind == NOTE_SLIP || kind == NOTE_MUTED) && !fault_start_ps) {
        fault_start_ps = sim_ps();
        fault_event = event;
        fault_kind = kind == NOTE_DEAD_START ? "clock stopped" : kind == NOTE_SLIP ? "half-word slip"
                                                                                  : "front-end silent";
        if (kind == NOTE_SLIP) fault_end_ps = fault_start_ps;
    }
    if (kind == NOTE_DEAD_END) fault_end_ps = sim_ps();
    if (kind == NOTE_MUTED) {
        muted_events.push_back(uint32_t(event));
        note("link %d: front-end drops its fragment of event %06x", link, event);
        injected[link] = true;
        if (!unreliable[link] || uint32_t(event) < unreliable_from[link]) {
            unreliable[link] = true;
            unreliable_from[link] = uint32_t(event);
        }
    }
}

// First change of a source to an excluded (or, with rejoin, included) state after a time
static uint64_t first_change(int link, int source, bool rejoin, uint64_t after) {
    for (const LinkChange& change : link_changes[link]) {
        if (change.time <= after || change.source != source) continue;
        bool included = source == 0 ? change.value == 1 : change.value == 0;
        if (included == rejoin) return change.time;
    }
    return 0;
}

// Builder mode of a link at a time, from its changes
static int mode_at(int link, uint64_t time) {
    int mode = 0;
    for (const LinkChange& change : link_changes[link])
        if (change.source == 1 && change.time <= time) mode = change.value;
    return mode;
}

static bool builder_excluded_since_fault() {
    return fault_start_ps && first_change(fault_link, 1, false, fault_start_ps);
}

static bool builder_rejoined_since_fault() {
    uint64_t excluded = first_change(fault_link, 1, false, fault_start_ps);
    return excluded && first_change(fault_link, 1, true, excluded);
}

static uint32_t event_number(int index) {
    auto it = expected_events.begin();
    std::advance(it, std::min<size_t>(size_t(index), expected_events.size() - 1));
    return *it;
}

// Waits for a condition, fails after a time-out
static Step wait_for(std::function<bool()> condition, uint64_t limit_ps, std::string what) {
    auto until = std::make_shared<uint64_t>(0);
    return [=] {
        if (*until == 0) *until = now_ps + limit_ps;
        if (condition()) return true;
        if (now_ps > *until) {
            fail("%s not seen within %.0f us", what.c_str(), limit_ps / 1e6);
            return true;
        }
        return false;
    };
}

// Triggers are released in groups, so that one event falls while the link
// is excluded and the rest after it has rejoined: the fault's event first,
// then one event once the builder has excluded the link, then the others
// once it is back. A silent front-end needs eight timed-out events first.
static void link_fault_steps() {
    fault_link = int(option_number("fault_link", -1));
    if (fault_link < 0) return;
    bool mute = (option_number("muted_from", -1) >= 0);
    int first = mute ? int(option_number("muted_from", 1)) + 8 : int(option_number("fault_event", 1)) + 1;

    steps.push_back([first, mute] {
        triggers_allowed = first;
        muting = mute;
        return true;
    });
    steps.push_back(run_request(client_a, {{false, 0x001817, 0}, {false, 0x001816, 0}}, [](const auto& answered) {
        start_counters[0] = answered[0].data;
        start_counters[1] = answered[1].data;
        if (fault_start_ps) fail("link %d: fault injected before the builder counters were read", fault_link);
    }));
    steps.push_back(wait_for(builder_excluded_since_fault, 1'000'000'000ull, "exclusion of the faulty link"));
    steps.push_back([first] {
        note("link %d excluded by the builder, one event allowed", fault_link);
        triggers_allowed = first + 1;
        if (option_text("plant_fault", "") == "reconfigure") {
            client_a.start({{true, reg::scratch, 1}}, nullptr);
            note("planted fault: SCRATCH written while the link is excluded");
        }
        return true;
    });
    steps.push_back(wait_for([first] { return summaries.count(event_number(first)) > 0; }, 1'000'000'000ull,
                             "summary of the event while the link is excluded"));
    if (mute) {
        steps.push_back([] {
            muting = false;
            fault_end_ps = sim_ps();
            note("link %d: front-end sends again", fault_link);
            return true;
        });
    } else {
        steps.push_back(wait_for(builder_rejoined_since_fault, 1'000'000'000ull, "rejoin of the link"));
    }
    steps.push_back([] {
        triggers_allowed = int(config["events"]);
        note("remaining triggers allowed");
        return true;
    });

    // Host-visible exclusion counters once every summary is in
    steps.push_back([] { return records_complete(); });
    steps.push_back(run_request(client_a,
                                {{false, uint32_t(0x000118 + fault_link), 0},
                                 {false, uint32_t(0x001808 + fault_link), 0},
                                 {false, 0x001817, 0}, {false, 0x001816, 0}, {false, 0x001814, 0}},
                                [](const auto& answered) {
        for (size_t i = 0; i < answered.size(); i++) {
            if (answered[i].error) fail("register %06x answered with an error", answered[i].address);
            end_counters[i] = answered[i].data;
        }
        end_counters_read = true;
        note("link %d: EXCLUSIONS %u, LINK_STATE %08x, builder exclusions %u, timeouts %u, fragments "
             "discarded %u", fault_link, end_counters[0], end_counters[1], end_counters[2], end_counters[3],
             end_counters[4]);
    }));
}

static const Fragment* fragment_of(const std::vector<Fragment>& list, uint32_t event) {
    for (const Fragment& fragment : list)
        if (fragment.event == event) return &fragment;
    return nullptr;
}

// Received closed, with the model's records and flags
static bool fragment_exact(int link, uint32_t event) {
    const Fragment* have = fragment_of(received[link], event);
    const Fragment* want = fragment_of(expected[link], event);
    return have && want && have->closed && have->records == want->records && have->flags == want->flags;
}

static void link_fault_checks() {
    if (fault_link < 0) return;
    int k = fault_link;
    bool mute = (option_number("muted_from", -1) >= 0);
    if (!fault_start_ps) {
        fail("link %d: no fault was injected", k);
        return;
    }

    // Planted faults that the checks below must catch
    std::string plant = option_text("plant_fault", "");
    if (plant == "late") {
        fault_start_ps -= 20'000'000;
        note("planted fault: the fault taken as 20 us earlier");
    } else if (plant == "rejoin") {
        for (Fragment& have : received[k])
            if (int64_t(have.event) > fault_event + 1 && !have.records.empty()) {
                have.records[0][2] ^= 0x40;
                note("planted fault: first record of link %d event %06x changed", k, have.event);
                break;
            }
    }

    // EXCLUSION TIME
    uint64_t status_out = first_change(k, 0, false, fault_start_ps);
    uint64_t builder_out = first_change(k, 1, false, fault_start_ps);
    note("link %d: %s at %.3f us in the fragment of event %06x", k, fault_kind.c_str(), fault_start_ps / 1e6,
         fault_event);
    if (status_out)
        note("link %d: LINK_STATUS included bit cleared %.3f us after the fault", k,
             (status_out - fault_start_ps) / 1e6);
    if (builder_out)
        note("link %d: builder LINK_STATE mode %d %.3f us after the fault", k, mode_at(k, builder_out),
             (builder_out - fault_start_ps) / 1e6);
    if (!builder_out) fail("link %d: the builder never excluded the link", k);
    if (!mute) {
        if (!status_out) fail("link %d: LINK_STATUS never showed the link excluded", k);
        else if (status_out - fault_start_ps > exclusion_limit_ps)
            fail("link %d: excluded at LINK_STATUS %.3f us after the fault, limit 10 us", k,
                 (status_out - fault_start_ps) / 1e6);
        if (builder_out && builder_out - fault_start_ps > exclusion_limit_ps)
            fail("link %d: excluded by the builder %.3f us after the fault, limit 10 us", k,
                 (builder_out - fault_start_ps) / 1e6);
        if (builder_out && mode_at(k, builder_out) != 1)
            fail("link %d: builder mode %d after the fault, expected 1 (link monitor)", k,
                 mode_at(k, builder_out));
    } else {
        // A silent link keeps its clock and lock, so only the eighth timeout excludes it
        if (status_out) fail("link %d: LINK_STATUS excluded a link that kept its clock and lock", k);
        if (muted_events.size() < 8) {
            fail("link %d: %zu fragments dropped before the exclusion, expected 8", k, muted_events.size());
        } else {
            uint32_t eighth = muted_events[7];
            uint64_t timeout_ps = uint64_t(option_number("event_timeout", 20000)) * 1'000'000;
            if (trigger_times.count(eighth) && builder_out) {
                int64_t after = int64_t(builder_out) - int64_t(trigger_times[eighth] + timeout_ps);
                note("link %d: builder exclusion %.3f us after the event timeout of event %06x, %.3f us "
                     "after the silence began", k, after / 1e6, eighth, (builder_out - fault_start_ps) / 1e6);
                if (after < -2'000'000 || after > int64_t(exclusion_limit_ps))
                    fail("link %d: excluded %.3f us from the eighth timeout, expected 0 to 10 us", k, after / 1e6);
            }
            for (size_t i = 0; i < muted_events.size() && i < 8; i++) {
                uint32_t event = muted_events[i];
                if (summaries.count(event) && summaries[event].state[k] != 1)
                    fail("event %06x: silent link %d in state %u, expected 1 (timed out)", event, k,
                         summaries[event].state[k]);
            }
        }
        if (builder_out && mode_at(k, builder_out) != 2)
            fail("link %d: builder mode %d after the timeouts, expected 2", k, mode_at(k, builder_out));
    }

    // The fragment in flight at a clock or framing loss is flagged
    if (!mute && fault_event >= 0) {
        uint32_t event = uint32_t(fault_event);
        const Fragment* have = fragment_of(received[k], event);
        bool flagged = have && have->closed && (have->flags & 0x82);
        if (have && !flagged)
            fail("link %d event %06x: fragment of the fault closed without a lock-lost or lost flag "
                 "(flags %04x)", k, event, have->flags);
        if (summaries.count(event) && summaries[event].state[k] == 0 && !flagged)
            fail("event %06x: summary closes link %d without a fault", event, k);
    }

    // EVENTS WHILE EXCLUDED AND AFTER THE REJOIN
    uint64_t rejoined = builder_out ? first_change(k, 1, true, builder_out) : 0;
    uint64_t included_again = status_out ? first_change(k, 0, true, status_out) : 0;
    if (!rejoined) fail("link %d: never rejoined the builder", k);
    if (rejoined && fault_end_ps)
        note("link %d: rejoined the builder %.3f us after the fault ended%s", k, (rejoined - fault_end_ps) / 1e6,
             included_again ? "" : " (LINK_STATUS kept it included)");
    if (rejoined && included_again && fault_end_ps)
        note("link %d: included at LINK_STATUS %.3f us after the fault ended, rejoined %.3f us after that", k,
             (included_again - fault_end_ps) / 1e6, (rejoined - included_again) / 1e6);

    for (const auto& [event, summary] : summaries) {
        if (int64_t(event) < fault_event) continue;
        const Fragment* have = fragment_of(received[k], event);
        char flags[32] = "no fragment";
        if (have) snprintf(flags, sizeof flags, "flags %04x", have->flags);
        note("event %06x, triggered at %.3f us: link %d state %u, %u blocks, %u records, %s", event,
             trigger_times.count(event) ? trigger_times[event] / 1e6 : 0.0, k, summary.state[k],
             summary.blocks[k], summary.records[k], flags);
    }

    int without = 0, after_rejoin = 0;
    for (const auto& [event, summary] : summaries) {
        if (!trigger_times.count(event) || int64_t(event) <= fault_event) continue;
        uint64_t time = trigger_times[event];
        const Fragment* have = fragment_of(received[k], event);
        bool exact = fragment_exact(k, event);
        bool excluded = builder_out && time > builder_out && (!rejoined || time < rejoined);
        bool silent_event = std::find(muted_events.begin(), muted_events.end(), event) != muted_events.end();
        if (excluded && !(mute && !silent_event)) {
            without++;
            if (summary.state[k] != 2 || summary.records[k] != 0)
                fail("event %06x: excluded link %d has state %u with %u records, expected state 2 and none",
                     event, k, summary.state[k], summary.records[k]);
            if (have && (have->records.size() || !(have->flags & 0x80)))
                fail("event %06x: excluded link %d wrote %zu records with flags %04x", event, k,
                     have->records.size(), have->flags);
        } else if (rejoined && time > rejoined) {
            // From the first event that the rejoined link is booked into, whole fragments
            after_rejoin++;
            if (summary.state[k] != 0 || !exact)
                fail("event %06x: link %d after the rejoin has state %u and %s fragment", event, k,
                     summary.state[k], !have ? "no" : exact ? "an exact" : "a differing");
        }
    }
    // A silent front-end can rejoin on the header of its first fragment after the silence
    if (mute && fault_end_ps) {
        for (const auto& [event, summary] : summaries) {
            if (!trigger_times.count(event) || trigger_times[event] < fault_end_ps) continue;
            if (rejoined && trigger_times[event] > rejoined) continue;
            const Fragment* have = fragment_of(received[k], event);
            bool exact = fragment_exact(k, event);
            note("event %06x: first fragment after the silence, link %d state %u, %s", event, k,
                 summary.state[k], exact ? "exact" : have ? "differs" : "not booked");
            if (!(summary.state[k] == 0 && exact) && !(summary.state[k] == 2 && summary.records[k] == 0))
                fail("event %06x: link %d's first fragment after the silence neither booked whole nor excluded "
                     "(state %u)", event, k, summary.state[k]);
            if (summary.state[k] == 0) after_rejoin++;
        }
    }
    note("link %d: %d events closed without the link, %d booked after the rejoin", k, without, after_rejoin);
    if (without == 0) fail("link %d: no event was closed without the excluded link", k);
    if (after_rejoin == 0) fail("link %d: no event was booked after the rejoin", k);

    // No reconfiguration between the fault and the rejoin
    if (last_write_ps > fault_start_ps)
        fail("link %d: the host wrote a register %.3f us after the fault", k, (last_write_ps - fault_start_ps) / 1e6);

    if (!end_counters_read) {
        fail("link %d: exclusion counters were never read", k);
        return;
    }
    uint32_t want_monitor = mute ? 0 : 1;
    if (end_counters[0] != want_monitor)
        fail("link %d: EXCLUSIONS reads %u, expected %u", k, end_counters[0], want_monitor);
    if (((end_counters[1] >> 24) & 3) != 0)
        fail("link %d: LINK_STATE %08x at the end, expected mode 0 (included)", k, end_counters[1]);
    if (end_counters[2] - start_counters[0] != 1)
        fail("builder exclusions went from %u to %u, expected one more", start_counters[0], end_counters[2]);
    if (end_counters[3] - start_counters[1] != (mute ? 8u : 0u))
        fail("builder timeouts went from %u to %u, expected %u more", start_counters[1], end_counters[3], mute ? 8 : 0);
}

// RESETS OF THE CONTROL, TRANSMIT AND RECEIVE DOMAINS
// None has a host register of its own. Control follows a loss of PLL A lock
// and resets every domain, transmit follows a loss of PLL B lock, and the
// bench forces the receive request alone.

static int forced_request = 0;           // handed to the bench once
static uint64_t forced_release_ps[4];
static int forced_first_value[4] = {-1, -1, -1, -1};
static int triggers_before_restart = 0;
static int triggers_seen_at_release = -1;
static bool forced_probe_answered = false;
static uint32_t forced_probe_timeout = 0;
static std::vector<Operation> reset_answers;   // reset write and the reads in its request
static uint32_t ethernet_probe_timeout = 0;
static bool ethernet_probe_answered = false;
static uint32_t restart_reads[5];
static bool restart_read = false;

static int forced_domain_code(const std::string& domain) {
    return domain == "control" ? 1 : domain == "transmit" ? 2 : domain == "receive" ? 3 : 0;
}

extern "C" int tb_forced_reset() {
    int request = forced_request;
    forced_request = 0;
    return request;
}

extern "C" void tb_forced_release(int domain) {
    static const char* names[] = {"", "control", "transmit", "receive"};
    forced_release_ps[domain & 3] = sim_ps();
    note("%s reset released", names[domain & 3]);
    if (domain == 1) triggers_seen_at_release = triggers_seen[0];
    if (domain == 2 || domain == 3) {
        client_a.start({{false, reg::id, 0}, {false, reg::resend_timeout_us, 0}}, [](const auto& answered) {
            forced_probe_answered = true;
            forced_probe_timeout = answered[1].data;
            note("probe after the reset answered: identification %08x, resend timeout %u", answered[0].data,
                 answered[1].data);
            if (answered[0].error || answered[1].error || (answered[0].data >> 16) != 0x7C50)
                fail("probe after the reset: identification %08x, errors %d %d", answered[0].data,
                     answered[0].error, answered[1].error);
        }, 0, true);
    }
}

extern "C" void tb_forced_first_access(int domain, int value) {
    forced_first_value[domain & 3] = value;
    if (domain == 1)
        note("control reset: trigger_in %s on the first control clock", value ? "high" : "low");
    else if (value)
        note("%s reset: register request on RXD from receive clock %d after the release",
             domain == 2 ? "transmit" : "receive", value);
    else
        note("%s reset: RX_CTL low on the first receive clocks", domain == 2 ? "transmit" : "receive");
}

// Steps of a forced reset, false for a domain with a RESET bit
static bool forced_reset_steps(const std::string& domain) {
    int code = forced_domain_code(domain);
    if (!code) return false;
    steps.push_back(wait_until_relative(uint64_t(option_number("reset_after_us", 40)) * 1'000'000));
    steps.push_back([code] {
        forced_request = code;
        reset_time_ps = now_ps;
        note("%s reset forced", code == 1 ? "control (PLL A lock lost)" : code == 2 ? "transmit (PLL B lock lost)"
                                                                                 : "receive");
        return true;
    });

    if (code == 2 || code == 3) {
        steps.push_back(wait_for([] { return forced_probe_answered; }, 300'000'000, "reply to the probe after the reset"));
        // Transmit holds the session, so a new one is opened after its reset
        if (code == 2)
            steps.push_back([] {
                session++;
                reopen_offset = stream.size();
                open_session();
                note("session %08x opened after the transmit reset", session);
                return true;
            });
        return true;
    }

    // Control resets the ring too: the stream is cut at the last whole block
    steps.push_back([] {
        if (!forced_release_ps[1]) return false;
        stream.resize(parsed);
        reopen_offset = parsed;
        pending_acks.clear();
        triggers_before_restart = triggers_fired;
        note("stream cut to %zu bytes, %d triggers fired before the reset", parsed, triggers_fired);
        return true;
    });
    steps.push_back(wait_until_relative(20'000'000));
    steps.push_back(run_request(client_a,
                                {{false, reg::id, 0}, {false, reg::triggers_refused_busy, 0},
                                 {false, reg::triggers_accepted, 0}, {false, reg::next_event, 0},
                                 {false, reg::resend_timeout_us, 0}},
                                [](const auto& answered) {
        for (size_t i = 0; i < answered.size(); i++) {
            if (answered[i].error) fail("register %06x answered with an error after the control reset",
                                        answered[i].address);
            restart_reads[i] = answered[i].data;
        }
        restart_read = true;
        note("after the control reset: identification %08x, triggers refused while busy %u, accepted %u, "
             "next event %u, resend timeout %u", answered[0].data, answered[1].data, answered[2].data,
             answered[3].data, answered[4].data);
    }));

    // The decoder tables are kept, so only the parameters are written again
    steps.push_back([] {
        std::vector<Operation> writes = {
            {true, reg::link_enable, uint32_t((1u << links) - 1)},
            {true, reg::peak_threshold, uint32_t(config["peak_threshold"])},
            {true, reg::split_fraction, uint32_t(config["split_fraction"])},
            {true, reg::record_limit, uint32_t(config["record_limit"])},
            {true, reg::resend_timeout_us, uint32_t(option_number("resend_us", 100))},
            {true, reg::next_event, uint32_t(triggers_before_restart)}};
        client_a.start(writes, expect_no_error("configuration after the control reset"));
        return true;
    });
    steps.push_back([] { return !client_a.waiting; });
    steps.push_back(wait_for([] {
        static uint64_t asked = 0;
        static bool included = false;
        uint32_t mask = (1u << links) - 1;
        if (!included && !client_a.waiting && now_ps - asked > 10'000'000) {
            asked = now_ps;
            client_a.start({{false, reg::link_status, 0}}, [mask](const auto& answered) {
                if ((answered[0].data & mask) == mask) included = true;
            });
        }
        return included;
    }, 1'000'000'000ull, "inclusion of the links after the control reset"));
    steps.push_back(wait_until_relative(uint64_t(option_number("rejoin_time", 100) + 10) * 1'000'000));
    steps.push_back([] {
        if (triggers_seen[0] != triggers_seen_at_release)
            fail("the front-ends saw %d trigger messages after the control reset before run enable",
                 triggers_seen[0] - triggers_seen_at_release);
        return true;
    });
    steps.push_back(run_request(client_a, {{true, reg::run_control, 1}}, expect_no_error("run control")));
    steps.push_back([] {
        session++;
        open_session();
        note("session %08x opened after the control reset", session);
        return true;
    });
    return true;
}

// Time stamps restart with the control domain
static bool timestamps_comparable(uint32_t earlier, uint32_t later) {
    if (!forced_release_ps[1] || !trigger_times.count(earlier) || !trigger_times.count(later)) return true;
    return !(trigger_times[earlier] < reset_time_ps && trigger_times[later] >= reset_time_ps);
}

// The outcome that the specification's reset table gives for each domain
static void reset_outcome_checks() {
    std::string domain = option_text("reset_domain", "");
    if (domain.empty()) return;
    // Planted fault: the receive and transmit outcomes swapped
    if (option_text("plant_fault", "") == "swap_outcome") {
        domain = domain == "receive" ? "transmit" : domain == "transmit" ? "receive" : domain;
        note("planted fault: %s outcome expected", domain.c_str());
    }
    if (domain == "core" && reset_answers.size() == 3) {
        if (reset_answers[1].data != 20) fail("PEAK_THRESHOLD reads %u after the core reset, default 20",
                                              reset_answers[1].data);
        if (reset_answers[2].data != 0) fail("RECORDS_WRITTEN reads %u after the core reset, expected 0",
                                             reset_answers[2].data);
    } else if (domain == "memory" && reset_answers.size() == 2) {
        if (reset_answers[1].data != 0) fail("ring write pointer %06x after the memory reset, expected 0",
                                             reset_answers[1].data);
    } else if (domain.compare(0, 4, "link") == 0 && reset_answers.size() == 2) {
        int link = atoi(domain.c_str() + 4);
        if (reset_answers[1].data >> link & 1)
            fail("LINK_STATUS %08x after the link %d reset still has the link included", reset_answers[1].data, link);
    } else if (domain == "ethernet") {
        if (!ethernet_probe_answered) fail("no reply to the probe after the Ethernet reset");
        else if (ethernet_probe_timeout != 2000)
            fail("RESEND_TIMEOUT reads %u after the Ethernet reset, default 2000", ethernet_probe_timeout);
    } else if (domain == "transmit" || domain == "receive") {
        // Transmit holds the configuration registers, receive does not
        uint32_t want = domain == "transmit" ? 2000 : uint32_t(option_number("resend_us", 100));
        if (forced_first_value[domain == "transmit" ? 2 : 3] <= 0)
            fail("%s reset: the register request did not start on the first receive clocks", domain.c_str());
        if (!forced_probe_answered) fail("no reply to the probe after the %s reset", domain.c_str());
        else if (forced_probe_timeout != want)
            fail("RESEND_TIMEOUT reads %u after the %s reset, expected %u", forced_probe_timeout, domain.c_str(), want);
    } else if (domain == "control") {
        if (forced_first_value[1] != 1) fail("control reset: no trigger on the first control clock");
        if (!restart_read) {
            fail("registers were not read after the control reset");
        } else {
            if ((restart_reads[0] >> 16) != 0x7C50) fail("identification %08x after the control reset", restart_reads[0]);
            if (restart_reads[1] != 1)
                fail("TRIGGERS_BUSY reads %u after a trigger in the first cycle, expected 1", restart_reads[1]);
            if (restart_reads[2] != 0 || restart_reads[3] != 0)
                fail("the trigger after the control reset was accepted (TRIGGERS_ACCEPTED %u, NEXT_EVENT %u)",
                     restart_reads[2], restart_reads[3]);
            if (restart_reads[4] != 2000)
                fail("RESEND_TIMEOUT reads %u after the control reset, default 2000", restart_reads[4]);
        }
    }
}
