// REGISTER AND ACKNOWLEDGE RACES
// Included by harness.cpp ahead of build_sequence. Each scenario meets one
// row of the interface document's "Where requests meet" table during the
// record stream: a record limit or a peak threshold written while a
// fragment is in flight, register requests sent before the reply to the one
// ahead, acknowledges beyond the send offset, a session open right after an
// acknowledge above the send offset, and histogram reads while clusters are
// counted.

#pragma once

#include <algorithm>

namespace races {

constexpr uint32_t busy_reserve_default = 2;
constexpr uint32_t window_default = 262144;
constexpr uint64_t counter_settle_ps = 5'000'000;   // Ethernet counters lag by up to 18 eth_tx cycles

static bool any_error(const std::vector<Operation>& answered, const char* what) {
    bool error = false;
    for (const Operation& operation : answered)
        if (operation.error) {
            fail("%s: register %06x answered with an error", what, operation.address);
            error = true;
        }
    return error;
}

// PARAMETERS WRITTEN IN MID-FRAGMENT

static uint32_t new_limit = 0;
static uint32_t event_in_flight = 0;
static bool write_placed = false;
static uint64_t over_limit = 0;
static uint64_t fragment_seen_at[8];
static int fragment_seen_count[8];

static uint64_t largest_event(uint64_t limit) {
    return 8 * (3 * limit + 2 * ((limit + 63) / 64)) + 10;
}

// Sends the writes once every link has been inside fragment `target` for
// +inside_us and none has finished it, and checks that the reply comes back
// before any link ends that fragment
static void write_in_fragment(size_t target, std::vector<Operation> operations, const char* what,
                              std::function<void()> on_placed) {
    for (int k = 0; k < links; k++)
        if (expected[k].size() <= target + 1) {
            fail("%s: link %d has no fragment after fragment %zu", what, k, target);
            return;
        }
    event_in_flight = expected[0][target].event;
    uint64_t inside_ps = uint64_t(option_number("inside_us", 15)) * 1'000'000;
    steps.push_back([target, inside_ps, what] {
        bool ready = true;
        for (int k = 0; k < links; k++) {
            if (fragments_started[k] != fragment_seen_count[k]) {
                fragment_seen_count[k] = fragments_started[k];
                fragment_seen_at[k] = now_ps;
            }
            if (fragments_finished[k] > int(target)) {
                fail("%s: link %d finished the fragment of event %06x before the write was placed", what, k,
                     event_in_flight);
                return true;
            }
            if (fragments_started[k] != int(target) + 1 || now_ps - fragment_seen_at[k] < inside_ps)
                ready = false;
        }
        return ready;
    });
    steps.push_back(run_request(client_a, operations, [target, what, operations, on_placed](const auto& answered) {
        if (any_error(answered, what)) return;
        for (size_t i = 0; i + 1 < answered.size(); i += 2)
            if (answered[i + 1].data != operations[i].data)
                fail("%s: register %06x reads %u after writing %u", what, answered[i + 1].address,
                     answered[i + 1].data, operations[i].data);
        for (int k = 0; k < links; k++)
            if (fragments_finished[k] > int(target) || sending_event[k] != int(event_in_flight)) {
                fail("%s: link %d left the fragment of event %06x before the reply", what, k, event_in_flight);
                return;
            }
        write_placed = true;
        on_placed();
        note("%s: answered while every link sends event %06x", what, event_in_flight);
    }));
}

// RECORD_LIMIT: the fragments that start after the write keep the first L
// records of the model's list and carry the record-limit flag (bit 6) if
// more were found
static void limit_write_steps() {
    new_limit = uint32_t(option_number("new_limit", 40));
    size_t target = size_t(option_number("limit_fragment", 1));
    for (int k = 0; k < links && expected[k].size() > target + 1; k++)
        if (expected[k][target].records.size() <= new_limit || expected[k][target + 1].records.size() <= new_limit)
            fail("limit write: link %d fragments %zu and %zu have %zu and %zu records, not above the new "
                 "limit %u, so the run cannot tell the limits apart", k, target, target + 1,
                 expected[k][target].records.size(), expected[k][target + 1].records.size(), new_limit);
    write_in_fragment(target, {{true, reg::record_limit, new_limit}, {false, reg::record_limit, 0}}, "limit write", [] {
        std::string plant = option_text("plant_race", "");
        for (int k = 0; k < links; k++)
            for (Fragment& fragment : expected[k])
                if (fragment.event >= event_in_flight + (plant == "limit" ? 0 : 1) &&
                    fragment.records.size() > new_limit) {
                    over_limit += fragment.records.size() - new_limit;
                    fragment.records.resize(new_limit);
                    fragment.flags |= 0x40;
                }
    });
}

static void limit_write_checks() {
    steps.push_back(run_request(client_a, {{false, reg::records_over_limit, 0}, {false, reg::reserve_words, 0}},
                                [](const auto& answered) {
        if (!write_placed) fail("limit write: the write was never placed inside a fragment");
        if (any_error(answered, "limit write")) return;
        uint64_t reserve = (1 + busy_reserve_default) * largest_event(new_limit) + 9216;
        note("limit write: RECORDS_OVER_LIMIT %u (expected %" PRIu64 "), RESERVE_WORDS %u (expected %" PRIu64 ")",
             answered[0].data, over_limit, answered[1].data, reserve);
        if (answered[0].data != over_limit)
            fail("limit write: RECORDS_OVER_LIMIT reads %u, the fragments after event %06x drop %" PRIu64,
                 answered[0].data, event_in_flight, over_limit);
        if (answered[1].data != reserve)
            fail("limit write: RESERVE_WORDS reads %u, expected (1 + k) S + 9,216 = %" PRIu64 " at L = %u",
                 answered[1].data, reserve, new_limit);
    }));
}

// PEAK_THRESHOLD: the fragments that start after the write follow the model
// run at the new threshold. The fragment in flight may be processed partly
// with each value, so it is checked for its form: closed, with the model's
// flags, counted by its summary and by CLUSTERS_OUT.
static std::vector<std::vector<Fragment>> threshold_expected;

static bool read_records(const std::string& file, std::vector<Fragment>& fragments) {
    std::ifstream records(file);
    std::string line;
    while (std::getline(records, line)) {
        std::istringstream fields(line.size() > 1 ? line.substr(1) : "");
        if (line.empty()) continue;
        if (line[0] == 'F') {
            fragments.push_back({});
            fields >> std::hex >> fragments.back().event;
        } else if (line[0] == 'R' && !fragments.empty()) {
            std::array<uint32_t, 3> record;
            fields >> std::hex >> record[0] >> record[1] >> record[2];
            fragments.back().records.push_back(record);
        } else if (line[0] == 'X' && !fragments.empty()) {
            fields >> std::hex >> fragments.back().flags;
            fragments.back().closed = true;
        }
        if (fields.fail()) return false;
    }
    return !fragments.empty();
}

static Fragment* fragment_of(std::vector<Fragment>& fragments, uint32_t event) {
    for (Fragment& fragment : fragments)
        if (fragment.event == event) return &fragment;
    return nullptr;
}

static void threshold_write_steps() {
    uint32_t threshold = uint32_t(option_number("new_threshold", 120));
    std::string twin = option_text("second_case_dir", "");
    size_t target = 1;
    threshold_expected.assign(links, {});
    for (int k = 0; k < links; k++) {
        std::string file = twin + "/expected/records" + std::to_string(k) + ".txt";
        if (!read_records(file, threshold_expected[k]) || threshold_expected[k].size() != expected[k].size()) {
            fail("threshold write: %s missing or not understood", file.c_str());
            return;
        }
        if (expected[k].size() > target + 1 && threshold_expected[k][target + 1].records == expected[k][target + 1].records)
            fail("threshold write: link %d fragment %zu is the same at both thresholds", k, target + 1);
    }
    write_in_fragment(target, {{true, reg::peak_threshold, threshold}, {false, reg::peak_threshold, 0}},
                      "threshold write", [] {
        // The planted fault expects the new value from the fragment before
        uint32_t first = option_text("plant_race", "") == "threshold" ? event_in_flight - 1 : event_in_flight + 1;
        for (int k = 0; k < links; k++)
            for (Fragment& fragment : expected[k])
                if (fragment.event >= first && fragment.event != event_in_flight)
                    fragment = *fragment_of(threshold_expected[k], fragment.event);
    });
}

static void threshold_write_checks() {
    steps.push_back([] {
        if (!write_placed) fail("threshold write: the write was never placed inside a fragment");
        for (int k = 0; k < links && write_placed; k++) {
            Fragment* want = fragment_of(expected[k], event_in_flight);
            Fragment* have = fragment_of(received[k], event_in_flight);
            Fragment* high = fragment_of(threshold_expected[k], event_in_flight);
            if (!have || !have->closed) {
                fail("threshold write: link %d event %06x in flight at the write %s", k, event_in_flight,
                     have ? "never closed" : "missing");
                continue;
            }
            note("threshold write: link %d event %06x in flight, %zu records, %zu at the old threshold and %zu at "
                 "the new", k, event_in_flight, have->records.size(), want->records.size(), high->records.size());
            if (have->flags != want->flags && have->flags != high->flags)
                fail("threshold write: link %d event %06x flags %04x, the model gives %04x and %04x", k,
                     event_in_flight, have->flags, want->flags, high->flags);
            want->records = have->records;
            want->flags = have->flags;

            // Nothing is dropped, so CLUSTERS_OUT counts the records of every fragment
            uint64_t total = 0;
            for (const Fragment& fragment : expected[k]) total += fragment.records.size();
            expected_counters["clusters_out"][k] = total;
        }
        return true;
    });

    // The noise count of the fragment in flight is not known, so NOISE_CLUSTERS
    // is only reported
    std::vector<Operation> reads;
    for (int k = 0; k < links; k++) reads.push_back({false, uint32_t(reg::link_counters + 4 * k + 2), 0});
    steps.push_back(run_request(client_a, reads, [](const auto& answered) {
        if (any_error(answered, "threshold write")) return;
        for (int k = 0; k < links; k++) {
            note("threshold write: link %d NOISE_CLUSTERS %u, not predicted", k, answered[k].data);
            expected_counters["noise_clusters"][k] = answered[k].data;
        }
    }));
}

// REGISTER REQUESTS IN FLIGHT

constexpr uint16_t flight_port = 41002;

struct FlightRequest {
    std::string name;
    uint32_t sequence;
    std::vector<Operation> operations;
    Bytes payload;
    Bytes reply;
    int arrival = 0;                 // order of the reply, from 1
};

static std::vector<FlightRequest> flight;
static int flight_replies = 0;
static uint64_t flight_frames_before = 0;
static uint64_t flight_sent_at = 0;
static bool flight_overlap = false;
static uint32_t counters_before[3];

static void flight_receive(const Datagram& datagram) {
    const Bytes& reply = datagram.payload;
    if (reply.size() < 8 || reply[0] != 0x54 || reply[1] != 0x50 || reply[2] != 0x11) {
        fail("requests in flight: malformed reply");
        return;
    }
    uint32_t sequence = get32(&reply[4]);
    flight_replies++;
    if (flight_replies == 1) {
        // Every request must have left the host before the first reply came back
        flight_overlap = segment.frames_sent >= flight_frames_before + flight.size();
        note("requests in flight: first reply %.3f us after the %zu requests were queued, %" PRIu64
             " frames sent to the board since then", (now_ps - flight_sent_at) / 1e6, flight.size(),
             segment.frames_sent - flight_frames_before);
    }
    for (FlightRequest& request : flight)
        if (request.sequence == sequence && request.arrival == 0) {
            request.arrival = flight_replies;
            request.reply = reply;
            return;
        }
    fail("requests in flight: reply %d with sequence %u matches no outstanding request", flight_replies, sequence);
}

static uint32_t reply_data(const FlightRequest& request, size_t i) {
    return get32(&request.reply[12 + 8 * i]);
}

static void requests_in_flight_steps() {
    const uint32_t before = 0xA0000000, first = 0xA1111111, second = 0xB2222222;

    // Counters and SCRATCH before the requests
    steps.push_back(wait_until_relative(uint64_t(option_number("flight_after_us", 15)) * 1'000'000));
    steps.push_back(run_request(client_a, {{false, reg::requests_run, 0}, {false, reg::requests_replayed, 0},
                                           {false, reg::frames_lost, 0}, {true, reg::scratch, before}},
                                [](const auto& answered) {
        if (any_error(answered, "requests in flight")) return;
        for (int i = 0; i < 3; i++) counters_before[i] = answered[i].data;
    }));

    // The first request runs 32 accesses, most of them through the core
    // crossing, so that the others wait in the receive FIFO behind it
    std::vector<Operation> long_request = {{false, reg::scratch, 0}, {true, reg::scratch, first}};
    static const uint32_t slow[] = {reg::peak_threshold, reg::split_fraction, reg::hist_shift, reg::record_limit,
                                    reg::event_timeout, reg::rejoin_time, reg::busy_reserve};
    while (long_request.size() < 31) {
        size_t i = long_request.size();
        long_request.push_back({false, i % 3 == 0 ? uint32_t(reg::link_counters + i % 8) : slow[i % 7], 0});
    }
    long_request.push_back({false, reg::scratch, 0});
    std::vector<Operation> short_request = {{false, reg::scratch, 0}, {true, reg::scratch, second},
                                            {false, reg::scratch, 0}, {false, reg::peak_threshold, 0}};
    uint32_t repeat_sequence = option_text("plant_race", "") == "flight" ? 0x4F000003 : 0x4F000001;
    flight = {{"first request", 0x4F000001, long_request, {}, {}, 0},
              {"repeat of the first request", repeat_sequence, long_request, {}, {}, 0},
              {"second request", 0x4F000002, short_request, {}, {}, 0}};

    // Queued back to back once no other frame waits on the host side
    steps.push_back([] { return segment.idle() && !client_a.waiting; });
    steps.push_back([] {
        flight_frames_before = segment.frames_sent;
        flight_sent_at = now_ps;
        // The clients only build and send, the replies come to flight_receive
        RegisterClient sender{&host_a, flight_port};
        for (FlightRequest& request : flight) {
            sender.start(request.operations, nullptr, request.sequence);
            request.payload = sender.request;
        }
        note("requests in flight: %zu requests queued back to back", flight.size());
        return true;
    });
    steps.push_back([] {
        static uint64_t first = 0;
        if (first == 0) first = now_ps;
        if (flight_replies >= int(flight.size())) return true;
        if (now_ps - first > 500'000'000ull) {
            fail("requests in flight: %d of %zu replies within 500 us", flight_replies, flight.size());
            return true;
        }
        return false;
    });
    steps.push_back(wait_until_relative(counter_settle_ps));

    steps.push_back(run_request(client_a, {{false, reg::requests_run, 0}, {false, reg::requests_replayed, 0},
                                           {false, reg::frames_lost, 0}, {false, reg::scratch, 0}},
                                [before, first, second](const auto& answered) {
        if (!flight_overlap) fail("requests in flight: the first reply arrived before every request was sent");

        // Replies in arrival order, whole and with the contents of one request run after the other
        for (size_t r = 0; r < flight.size(); r++) {
            const FlightRequest& request = flight[r];
            if (request.arrival == 0) continue;
            if (request.arrival != int(r) + 1)
                fail("requests in flight: %s answered as reply %d, expected %zu", request.name.c_str(),
                     request.arrival, r + 1);
            if (request.reply.size() != request.payload.size() || request.reply[3] != request.payload[3]) {
                fail("requests in flight: %s answered with %zu bytes, request had %zu", request.name.c_str(),
                     request.reply.size(), request.payload.size());
                continue;
            }
            for (size_t i = 0; i < request.operations.size(); i++) {
                const uint8_t* entry = &request.reply[8 + 8 * i];
                if ((entry[0] & 0x7F) != request.payload[8 + 8 * i] ||
                    memcmp(entry + 1, &request.payload[9 + 8 * i], 3) != 0 || (entry[0] & 0x80))
                    fail("requests in flight: %s operation %zu answered %02x at %02x%02x%02x", request.name.c_str(),
                         i, entry[0], entry[1], entry[2], entry[3]);
            }
        }
        const FlightRequest &long_one = flight[0], &repeat = flight[1], &short_one = flight[2];
        if (long_one.arrival && long_one.reply.size() == long_one.payload.size()) {
            uint32_t start = reply_data(long_one, 0), end = reply_data(long_one, 31);
            note("requests in flight: first request read SCRATCH %08x and %08x", start, end);
            if (start != before || end != first)
                fail("requests in flight: first request read SCRATCH %08x then %08x, expected %08x then %08x "
                     "(another request ran inside it)", start, end, before, first);
        }
        if (repeat.arrival && repeat.reply != long_one.reply)
            fail("requests in flight: the repeat was not answered with the stored reply of the first request");
        if (short_one.arrival && short_one.reply.size() == short_one.payload.size()) {
            uint32_t start = reply_data(short_one, 0), end = reply_data(short_one, 2);
            note("requests in flight: second request read SCRATCH %08x and %08x", start, end);
            if (start != first || end != second)
                fail("requests in flight: second request read SCRATCH %08x then %08x, expected %08x then %08x",
                     start, end, first, second);
        }

        // The first and second requests run, the repeat is replayed, and one
        // of the two counter reads counts itself
        if (any_error(answered, "requests in flight")) return;
        uint32_t run = answered[0].data - counters_before[0], replayed = answered[1].data - counters_before[1],
                 lost = answered[2].data - counters_before[2];
        note("requests in flight: REQUESTS_RUN +%u, REQUESTS_REPLAYED +%u, FRAMES_LOST +%u, SCRATCH %08x", run,
             replayed, lost, answered[3].data);
        if (run != 3 || replayed != 1 || lost != 0)
            fail("requests in flight: REQUESTS_RUN +%u, REQUESTS_REPLAYED +%u, FRAMES_LOST +%u, expected +3, +1 "
                 "and +0", run, replayed, lost);
        if (answered[3].data != second)
            fail("requests in flight: SCRATCH reads %08x at the end, expected %08x", answered[3].data, second);
    }));
}

// ACKNOWLEDGES BEYOND THE SEND OFFSET

constexpr uint32_t small_window = 1456;

static uint32_t taken_before = 0, dropped_before = 0;
static uint32_t base_word = 0;            // ring word at stream offset base_offset
static uint64_t base_offset = 0;
static uint32_t held_pointers[3];         // acknowledge, send and write while acknowledges are held
static uint64_t bogus_acks = 0;

// The repeat run sends the acknowledged offset again in place of each
// acknowledge past the send offset, with the same frame at the same time,
// which a host may do, so every one of them is taken and none moves a pointer
static bool repeat_run = false;
static const char* label = "acknowledge beyond";
static uint64_t repeat_offset = 0;

static void send_bogus_ack(uint64_t offset, const char* what) {
    // The planted fault keeps the first acknowledge of each group past the send offset
    bool planted = option_text("plant_race", "") == "repeat" && bogus_acks == 0;
    if (repeat_run && !planted) offset = repeat_offset;
    send_ack(offset);
    acks_sent--;
    bogus_acks++;
    note("%s: offset %" PRIu64 " (%s%s) sent", label, offset, repeat_run ? "in place of " : "", what);
}

static uint64_t stream_offset(uint32_t word) {
    return base_offset + uint64_t((word - base_word) & 0xFFFFFF) * 4;
}

static const std::vector<Operation> transport_reads = {
    {false, reg::acks_taken, 0}, {false, reg::acks_dropped, 0}, {false, reg::session_ack_pointer, 0},
    {false, reg::session_send_pointer, 0}, {false, reg::ring_write_pointer, 0}};

// The counters moved by the acknowledges since the last call, and the pointers unchanged
static void expect_acks(const std::vector<Operation>& answered, const uint32_t pointers[3], uint64_t acks,
                        bool check_write, const char* when) {
    uint32_t taken = answered[0].data - taken_before, dropped = answered[1].data - dropped_before;
    uint64_t want_taken = repeat_run ? acks : 0, want_dropped = repeat_run ? 0 : acks;
    note("%s: %s, ACKS_TAKEN +%u, ACKS_DROPPED +%u, pointers %06x %06x %06x", label, when, taken, dropped,
         answered[2].data, answered[3].data, answered[4].data);
    if (taken != want_taken || dropped != want_dropped)
        fail("%s: ACKS_TAKEN +%u and ACKS_DROPPED +%u %s, expected +%" PRIu64 " and +%" PRIu64, label, taken,
             dropped, when, want_taken, want_dropped);
    for (int i = 0; i < (check_write ? 3 : 2); i++)
        if (answered[2 + i].data != pointers[i])
            fail("%s: %s pointer %06x moved to %06x %s", label, i == 0 ? "acknowledge" : i == 1 ? "send" : "write",
                 pointers[i], answered[2 + i].data, when);
    taken_before = answered[0].data;
    dropped_before = answered[1].data;
}

static void ack_beyond_steps(bool repeat) {
    repeat_run = repeat;
    if (repeat) label = "acknowledge repeat";
    // IDLE STREAM
    // After the first event everything is sent and acknowledged, so the send
    // offset is the host's stream end and every offset below lies past it.
    // The ring aliases (2^25 and 2^26 bytes further) and the stream end with
    // bit 48 set name the ring word of the send pointer.
    steps.push_back([] {
        triggers_allowed = 1;
        return true;
    });
    steps.push_back([] { return !summaries.empty() && pending_acks.empty() && segment.idle() && !client_a.waiting; });
    steps.push_back(wait_until_relative(20'000'000));
    steps.push_back(run_request(client_a, transport_reads, [](const auto& answered) {
        if (any_error(answered, label)) return;
        note("%s: idle, ACKS_TAKEN %u, ACKS_DROPPED %u, pointers %06x %06x %06x", label, answered[0].data,
             answered[1].data, answered[2].data, answered[3].data, answered[4].data);
        if (answered[2].data != answered[3].data || answered[3].data != answered[4].data)
            fail("%s: the stream is not idle (acknowledge %06x, send %06x, write %06x)", label,
                 answered[2].data, answered[3].data, answered[4].data);
        taken_before = answered[0].data;
        dropped_before = answered[1].data;
        base_word = answered[2].data;
        base_offset = stream.size() - reopen_offset;
    }));
    steps.push_back([] {
        uint64_t end = base_offset;
        repeat_offset = base_offset;
        if (option_text("plant_race", "") == "beyond") send_bogus_ack(end, "planted: the send offset itself");
        else send_bogus_ack(end + 4, "one word past the send offset");
        send_bogus_ack(end + (1ull << 25), "one ring length past");
        send_bogus_ack(end + (1ull << 26), "two ring lengths past");
        send_bogus_ack(end + (1ull << 32), "bit 32 set");
        send_bogus_ack((1ull << 48) - 4, "last word below 2^48");
        send_bogus_ack(end | (1ull << 48), "the stream end with bit 48 set");
        return true;
    });
    steps.push_back([] { return segment.idle(); });
    steps.push_back(wait_until_relative(counter_settle_ps));
    steps.push_back(run_request(client_a, transport_reads, [](const auto& answered) {
        if (any_error(answered, label)) return;
        uint32_t pointers[3] = {base_word, base_word, base_word};
        expect_acks(answered, pointers, bogus_acks, true, "after the acknowledges of the idle stream");
    }));

    // BLOCKS WRITTEN BUT NOT SENT
    // A small window and held acknowledges keep written blocks in the ring
    // behind the send pointer. Acknowledges one word past the send offset
    // and at the write pointer name data the host never received. The send
    // pointer moves whenever a datagram is prepared, so the acknowledges
    // wait until it has stood still for three polls with data outstanding,
    // which only a full window explains.
    steps.push_back(run_request(client_a, {{true, reg::window_bytes, small_window}}, expect_no_error("WINDOW")));
    steps.push_back([] {
        holdoff_start_ps = now_ps;
        holdoff_end_ps = ~0ull;
        triggers_allowed = int(config["events"]);
        return true;
    });
    auto previous_send = std::make_shared<uint32_t>(0xFFFFFFFF);
    auto last_poll = std::make_shared<uint64_t>(0);
    auto first_poll = std::make_shared<uint64_t>(0);
    auto settled = std::make_shared<bool>(false);
    auto polls_unchanged = std::make_shared<int>(0);
    steps.push_back([previous_send, last_poll, first_poll, settled, polls_unchanged] {
        if (*settled) return true;
        if (*first_poll == 0) *first_poll = now_ps;
        if (now_ps - *first_poll > 500'000'000ull) {
            fail("%s: no written block waited behind the send pointer within 500 us", label);
            return true;
        }
        if (client_a.waiting || now_ps - *last_poll < 5'000'000) return false;
        *last_poll = now_ps;
        client_a.start(transport_reads, [previous_send, settled, polls_unchanged](const auto& answered) {
            if (any_error(answered, label)) return;
            uint32_t acknowledged = answered[2].data, send = answered[3].data, write = answered[4].data;
            bool received = stream.size() - reopen_offset == stream_offset(send);
            *polls_unchanged = send == *previous_send ? *polls_unchanged + 1 : 0;
            *previous_send = send;
            if (*polls_unchanged >= 3 && acknowledged != send && write != send && received) {
                for (int i = 0; i < 3; i++) held_pointers[i] = answered[2 + i].data;
                *settled = true;
            }
        });
        return false;
    });
    steps.push_back([] {
        uint64_t send = stream_offset(held_pointers[1]), write = stream_offset(held_pointers[2]);
        note("%s: acknowledges held, offsets acknowledge %" PRIu64 ", send %" PRIu64 ", write %" PRIu64, label,
             stream_offset(held_pointers[0]), send, write);
        bogus_acks = 0;
        repeat_offset = stream_offset(held_pointers[0]);
        send_bogus_ack(send + 4, "one word past the send offset, below the write offset");
        send_bogus_ack(write, "the write offset, a block boundary not yet sent");
        return true;
    });
    steps.push_back([] { return segment.idle(); });
    steps.push_back(wait_until_relative(counter_settle_ps));
    steps.push_back(run_request(client_a, transport_reads, [](const auto& answered) {
        if (any_error(answered, label)) return;
        expect_acks(answered, held_pointers, bogus_acks, false, "after the acknowledges of unsent blocks");
    }));

    // One more past the window while data is outstanding, ahead of the held
    // acknowledges, and then the stream goes on
    steps.push_back([] {
        bogus_acks = 0;
        send_bogus_ack(stream.size() - reopen_offset + window_default + 4, "a default window past the held stream");
        holdoff_end_ps = now_ps;
        return true;
    });

    // A stream that stops with records missing is reported with the pointers
    auto last_datagrams = std::make_shared<uint64_t>(0);
    auto last_change = std::make_shared<uint64_t>(0);
    steps.push_back([last_datagrams, last_change] {
        if (records_complete()) return true;
        if (datagrams != *last_datagrams || *last_change == 0) {
            *last_datagrams = datagrams;
            *last_change = now_ps;
        }
        if (now_ps - *last_change < 300'000'000ull || client_a.waiting) return false;
        client_a.start(transport_reads, [](const auto& answered) {
            fail("%s: no datagram for 300 us with %zu of %zu summaries in, acknowledge %06x, send "
                 "%06x, write %06x", label, summaries.size(), expected_events.size(), answered[2].data, answered[3].data,
                 answered[4].data);
            finished = true;
        });
        *last_change = now_ps;
        return false;
    });
}

static void ack_beyond_checks() {
    steps.push_back(wait_until_relative(counter_settle_ps));
    steps.push_back(run_request(client_a, {{false, reg::acks_dropped, 0}, {false, reg::resend_timeouts, 0},
                                           {false, reg::datagrams_resent, 0}},
                                [](const auto& answered) {
        if (any_error(answered, label)) return;
        uint32_t dropped = answered[0].data - dropped_before;
        note("%s: at the end ACKS_DROPPED +%u since the held acknowledges, RESEND_TIMEOUTS %u, "
             "DATAGRAMS_RESENT %u, %" PRIu64 " datagrams resent as seen by the host", label, dropped, answered[1].data,
             answered[2].data, resent_datagrams);
        if (dropped != (repeat_run ? 0 : bogus_acks))
            fail("%s: ACKS_DROPPED +%u after %" PRIu64 " acknowledge sent as the stream went on", label, dropped,
                 bogus_acks);
        if (answered[1].data || answered[2].data || resent_datagrams)
            fail("%s: %u resend timeouts and %u datagrams resent, none expected", label, answered[1].data,
                 answered[2].data);
    }));
}

// SESSION OPEN AFTER AN ACKNOWLEDGE ABOVE THE SEND OFFSET
// A backlog waits in the ring before the first session opens. The host holds
// every datagram unacknowledged until the go-back, acknowledges all it holds
// as the first resent datagram ends, which lies above the send offset while
// the second is on the wire, and opens the next session a little later. The
// acknowledge is taken, so the new session starts at the first word not
// acknowledged and no record leaves twice as new bytes.

static int ahead_phase = 0;               // 1 holding, 2 acknowledged, 3 next session opened, 4 its first datagram
static uint32_t ahead_session = 0;        // the session of the held datagrams
static uint32_t ahead_start_word = 0;     // ACK_POINTER as that session opened
static uint64_t ahead_held = 0;           // bytes held and acknowledged
static uint64_t ahead_first_resent_ps = 0, ahead_ack_end_ps = 0, ahead_open_end_ps = 0;
static uint64_t ahead_second_ps = 0, ahead_second_offset = 0;
static size_t ahead_second_length = 0;
static uint64_t ahead_old_datagrams = 0;
static bool ahead_pointer_read = false;

static uint32_t ahead_word() { return (ahead_start_word + uint32_t(ahead_held / 4)) & 0xFFFFFF; }

// Whether the block at the start of a payload was already received
static bool block_held(const uint8_t* at, std::string& name) {
    uint32_t h0 = get32(at), h1 = get32(at + 4);
    char text[96];
    if (h0 >> 28 == 2) {
        snprintf(text, sizeof text, "summary of event %06x", h0 & 0xFFFFFF);
        name = text;
        return summaries.count(h0 & 0xFFFFFF) != 0;
    }
    unsigned link = (h0 >> 24) & 15, index = (h1 >> 7) & 0xFF;
    snprintf(text, sizeof text, "link %u event %06x block %u", link, h0 & 0xFFFFFF, index);
    name = text;
    if (link >= 8) return false;
    for (const Fragment& fragment : received[link])
        if (fragment.event == (h0 & 0xFFFFFF) && fragment.blocks > index) return true;
    return false;
}

static bool ahead_watch(const Bytes& payload) {
    uint32_t from = get32(&payload[4]);
    uint64_t offset = (uint64_t(get32(&payload[8])) << 32) | get32(&payload[12]);
    size_t length = payload.size() - 16;
    bool resend = payload[3] & 1;
    if (from == ahead_session && resend && offset > 0 && ahead_second_ps == 0 && ahead_phase >= 2) {
        ahead_second_ps = now_ps;
        ahead_second_offset = offset;
        ahead_second_length = length;
    }

    // The first resent datagram at the go-back
    if (ahead_phase == 1 && from == ahead_session && resend && offset == 0) {
        ahead_held = stream.size() - reopen_offset;
        ahead_first_resent_ps = now_ps;
        send_ack(ahead_held);
        ahead_phase = 2;
        note("open after acknowledge: resent datagram 0 to %zu of session %u ends, %" PRIu64
             " bytes held and acknowledged", length, from, ahead_held);
        return false;
    }

    // The frame on the wire at the open ends with the old number, and only a
    // resend of bytes the host holds can be on the wire then
    if (ahead_phase >= 3 && from == ahead_session) {
        ahead_old_datagrams++;
        note("open after acknowledge: datagram %" PRIu64 " to %" PRIu64 " of session %u after the open, resend "
             "flag %d", offset, offset + length, from, resend);
        if (!resend || offset + length > ahead_held)
            fail("open after acknowledge: datagram %" PRIu64 " to %" PRIu64 " of session %u with resend flag %d "
                 "after session %u was opened", offset, offset + length, from, resend, session);
        return true;
    }

    // The next session's first datagram
    if (ahead_phase == 3 && from == session) {
        ahead_phase = 4;
        std::string name;
        bool held = length >= 8 && block_held(&payload[16], name);
        uint32_t first_word = length >= 4 ? get32(&payload[16]) : 0;
        uint32_t old_first = stream.size() >= 4 ? get32(&stream[0]) : 0;
        note("open after acknowledge: session %u starts at offset %" PRIu64 " with word %08x (%s), resend flag "
             "%d", from, offset, first_word, name.c_str(), resend);
        if (offset != 0 || resend)
            fail("open after acknowledge: first datagram of session %u at offset %" PRIu64 " with resend flag %d",
                 from, offset, resend);
        if (held)
            fail("open after acknowledge: session %u starts with the %s, which the host holds and acknowledged "
                 "in session %u, instead of at ring word %06x%s", from, name.c_str(), ahead_session, ahead_word(),
                 first_word == old_first ? " (it starts with the first word of the old session)" : "");
    }
    return false;
}

static void open_after_ack_steps() {
    ahead_session = uint32_t(option_number("first_session", 30));
    uint32_t backlog = uint32_t(option_number("backlog_words", 1415));
    uint64_t delay_ps = uint64_t(option_number("open_delay_ns", 2240)) * 1000;
    record_watch = ahead_watch;

    // BACKLOG
    auto last_poll = std::make_shared<uint64_t>(0);
    auto first_poll = std::make_shared<uint64_t>(0);
    auto ready = std::make_shared<bool>(false);
    steps.push_back([backlog, last_poll, first_poll, ready] {
        if (*ready) return true;
        if (*first_poll == 0) *first_poll = now_ps;
        if (now_ps - *first_poll > 1'000'000'000ull) {
            fail("open after acknowledge: fewer than %u ring words waiting after 1 ms", backlog);
            return true;
        }
        if (client_a.waiting || now_ps - *last_poll < 2'000'000) return false;
        *last_poll = now_ps;
        client_a.start({{false, reg::session_ack_pointer, 0}, {false, reg::ring_write_pointer, 0}},
                       [backlog, ready](const auto& answered) {
            if (any_error(answered, "open after acknowledge")) return;
            uint32_t waiting = (answered[1].data - answered[0].data) & 0xFFFFFF;
            if (waiting < backlog) return;
            ahead_start_word = answered[0].data;
            *ready = true;
            note("open after acknowledge: %u ring words waiting from word %06x", waiting, ahead_start_word);
        });
        return false;
    });

    // HELD SESSION
    steps.push_back([] {
        session = ahead_session;
        open_session();
        session_open = true;
        holdoff_start_ps = now_ps;
        holdoff_end_ps = ~0ull;
        ahead_phase = 1;
        note("open after acknowledge: session %u opened, acknowledges held", session);
        return true;
    });
    steps.push_back([] {
        if (ahead_phase < 2 || !segment.idle()) return false;
        ahead_ack_end_ps = now_ps;
        note("open after acknowledge: last byte of the acknowledge of %" PRIu64 " sent", ahead_held);
        return true;
    });

    // NEXT SESSION
    steps.push_back(wait_until_relative(delay_ps));
    steps.push_back([] {
        pending_acks.clear();
        session = ahead_session + 1;
        reopen_offset = stream.size();
        open_session();
        ahead_phase = 3;
        return true;
    });
    steps.push_back([] {
        if (!segment.idle()) return false;
        ahead_open_end_ps = now_ps;
        note("open after acknowledge: last byte of the open of session %u sent %.3f us after the acknowledge",
             session, (ahead_open_end_ps - ahead_ack_end_ps) / 1e6);
        return true;
    });

    // The acknowledge pointer before the next session's first acknowledge
    steps.push_back(run_request(client_a, {{false, reg::session_ack_pointer, 0}, {false, reg::acks_taken, 0},
                                           {false, reg::acks_dropped, 0}},
                                [](const auto& answered) {
        holdoff_end_ps = now_ps;
        if (any_error(answered, "open after acknowledge")) return;
        ahead_pointer_read = true;
        note("open after acknowledge: ACK_POINTER %06x, ACKS_TAKEN %u, ACKS_DROPPED %u with %" PRIu64
             " acknowledge sent", answered[0].data, answered[1].data, answered[2].data, acks_sent);
        if (answered[1].data != acks_sent || answered[2].data != 0)
            fail("open after acknowledge: ACKS_TAKEN %u and ACKS_DROPPED %u after %" PRIu64 " acknowledge",
                 answered[1].data, answered[2].data, acks_sent);
        if (answered[0].data != ahead_word())
            fail("open after acknowledge: ACK_POINTER reads %06x after the acknowledge of %" PRIu64
                 " bytes from word %06x was taken, expected %06x", answered[0].data, ahead_held,
                 ahead_start_word, ahead_word());
    }));
}

static void open_after_ack_checks() {
    steps.push_back([] {
        // The acknowledge and the open both fall inside the second resent datagram
        uint64_t second_start_ps = ahead_second_ps - (ahead_second_length + 16 + 8 + 20 + 14 + 8 + 4) * 8000;
        note("open after acknowledge: first resent datagram ended at %.3f us, second (%" PRIu64 " to %" PRIu64
             ") on the wire from %.3f to %.3f us, acknowledge sent by %.3f us, open by %.3f us",
             ahead_first_resent_ps / 1e6, ahead_second_offset, ahead_second_offset + ahead_second_length,
             second_start_ps / 1e6, ahead_second_ps / 1e6, ahead_ack_end_ps / 1e6, ahead_open_end_ps / 1e6);
        if (ahead_second_ps == 0 || ahead_ack_end_ps <= second_start_ps || ahead_open_end_ps >= ahead_second_ps)
            fail("open after acknowledge: the acknowledge and the open did not both fall inside the second "
                 "resent datagram");
        if (ahead_phase < 4) fail("open after acknowledge: no datagram of session %u arrived", ahead_session + 1);
        if (!ahead_pointer_read) fail("open after acknowledge: ACK_POINTER was not read");

        // Every block and summary once in the new bytes, and every record
        std::set<std::array<uint32_t, 3>> blocks;
        uint64_t records = 0, repeated = 0, wanted = 0;
        for (size_t at = 0; at + 8 <= parsed;) {
            uint32_t h0 = get32(&stream[at]), h1 = get32(&stream[at + 4]);
            bool summary = h0 >> 28 == 2;
            std::array<uint32_t, 3> key = {h0 >> 24, h0 & 0xFFFFFF, summary ? 0 : (h1 >> 7) & 0xFF};
            if (!blocks.insert(key).second && ++repeated <= 4)
                fail("open after acknowledge: %s of link %u event %06x again at stream byte %zu",
                     summary ? "summary" : "block", (h0 >> 24) & 15, h0 & 0xFFFFFF, at);
            if (!summary) records += h1 & 0x7F;
            at += summary ? 40 : 4 * (2 + 3 * (h1 & 0x7F));
        }
        for (int k = 0; k < links; k++)
            for (const Fragment& fragment : expected[k]) wanted += fragment.records.size();
        note("open after acknowledge: %" PRIu64 " records in the new bytes of both sessions, model %" PRIu64
             ", %" PRIu64 " blocks or summaries repeated, %" PRIu64 " datagrams of session %u after the open",
             records, wanted, repeated, ahead_old_datagrams, ahead_session);
        if (repeated || records != wanted)
            fail("open after acknowledge: %" PRIu64 " records as new bytes with %" PRIu64 " blocks repeated, the "
                 "model gives %" PRIu64 " records each once", records, repeated, wanted);
        return true;
    });
}

// HISTOGRAM READS WHILE CLUSTERS ARE COUNTED

struct Counter {
    int link, channel, bin;
    uint32_t final_count;
    uint32_t last_read = 0;
};

static std::vector<Counter> swept, hot;
static uint64_t histogram_reads = 0, reads_between = 0, reads_above_511 = 0, read_requests = 0,
                requests_while_sending = 0;

static bool links_sending() {
    for (int k = 0; k < links; k++)
        if (fragments_started[k] > fragments_finished[k]) return true;
    return false;
}

static uint32_t counter_address(const Counter& counter) {
    return uint32_t(counter.link << 13 | counter.channel << 4 | counter.bin);
}

// A read of one counter, checked against the last value read and the model's final count
static void check_counter(Counter& counter, uint32_t value) {
    histogram_reads++;
    if (value > 0 && value < counter.final_count) reads_between++;
    if (value > 511 && value < counter.final_count) reads_above_511++;
    if (value > counter.final_count || value < counter.last_read)
        fail("histogram reads: link %d channel %d bin %d reads %u after %u, final count %u", counter.link,
             counter.channel, counter.bin, value, counter.last_read, counter.final_count);
    counter.last_read = std::max(counter.last_read, value);
}

static void histogram_read_steps() {
    std::vector<Counter> counters;
    for (int k = 0; k < links; k++)
        for (int channel = 0; channel < 512; channel++)
            for (int bin = 0; bin < 16; bin++)
                if (expected_histograms[k][channel][bin])
                    counters.push_back({k, channel, bin, expected_histograms[k][channel][bin]});
    std::sort(counters.begin(), counters.end(), [](const Counter& a, const Counter& b) {
        return a.final_count != b.final_count ? a.final_count > b.final_count
                                              : counter_address(a) < counter_address(b);
    });
    if (counters.empty()) {
        fail("histogram reads: the case counts no cluster");
        return;
    }

    // The 16 bins of the channel of the busiest counter are read in one sweep
    // from its bin 0, the seven busiest counters of other channels each
    // after an address write
    const Counter busiest = counters.front();
    for (int bin = 0; bin < 16; bin++)
        swept.push_back({busiest.link, busiest.channel, bin, expected_histograms[busiest.link][busiest.channel][bin]});
    for (const Counter& counter : counters)
        if (hot.size() < 7 && (counter.link != busiest.link || counter.channel != busiest.channel))
            hot.push_back(counter);
    if (option_text("plant_race", "") == "histogram") swept[busiest.bin].final_count--;
    note("histogram reads: link %d channel %d swept (busiest bin %d, final count %u), %zu more counters polled",
         busiest.link, busiest.channel, busiest.bin, busiest.final_count, hot.size());

    // Every other request reads the busiest counter 15 times over, so that
    // more of its reads meet one of its own updates. HIST_ADDRESS is read
    // last and must have stepped past the last counter read.
    steps.push_back([busiest] {
        if (records_complete()) return true;
        if (client_a.waiting) return false;
        std::vector<Counter*> order;
        std::vector<Operation> reads;
        if (read_requests % 2) {
            for (int i = 0; i < 15; i++) {
                reads.push_back({true, reg::hist_address, counter_address(busiest)});
                reads.push_back({false, reg::hist_data, 0});
                order.push_back(&swept[busiest.bin]);
            }
        } else {
            reads.push_back({true, reg::hist_address, counter_address(swept.front())});
            for (Counter& counter : swept) {
                reads.push_back({false, reg::hist_data, 0});
                order.push_back(&counter);
            }
            for (Counter& counter : hot) {
                reads.push_back({true, reg::hist_address, counter_address(counter)});
                reads.push_back({false, reg::hist_data, 0});
                order.push_back(&counter);
            }
        }
        reads.push_back({false, reg::hist_address, 0});
        read_requests++;
        bool sending = links_sending();
        client_a.start(reads, [sending, order](const auto& answered) {
            if (sending && links_sending()) requests_while_sending++;
            if (any_error(answered, "histogram reads")) return;
            size_t next = 0;
            for (size_t i = 0; i + 1 < answered.size(); i++)
                if (!answered[i].write) check_counter(*order[next++], answered[i].data);
            uint32_t last = counter_address(*order.back());
            if (answered.back().data != ((last + 1) & 0xFFFF))
                fail("histogram reads: HIST_ADDRESS reads %04x after a read at %04x", answered.back().data, last);
        });
        return false;
    });
    steps.push_back([] { return !client_a.waiting; });
    steps.push_back([] {
        note("histogram reads: %" PRIu64 " requests (%" PRIu64 " sent and answered while a link sent a fragment), %"
             PRIu64 " counter reads, %" PRIu64 " of them between zero and the final count (%" PRIu64 " above 511)",
             read_requests, requests_while_sending, histogram_reads, reads_between, reads_above_511);
        if (reads_between == 0 || requests_while_sending == 0)
            fail("histogram reads: no read fell between the first and the last count while clusters were counted");
        return true;
    });
}

}  // namespace races

// Steps during the record stream, placed ahead of the wait for the summaries
static void race_run_steps(const std::string& scenario) {
    if (scenario == "limit_write") races::limit_write_steps();
    if (scenario == "threshold_write") races::threshold_write_steps();
    if (scenario == "requests_in_flight") races::requests_in_flight_steps();
    if (scenario == "ack_beyond" || scenario == "ack_repeat") races::ack_beyond_steps(scenario == "ack_repeat");
    if (scenario == "histogram_reads") races::histogram_read_steps();
    if (scenario == "open_after_ack_ahead") races::open_after_ack_steps();
}

// Checks after the records and ring pointers
static void race_check_steps(const std::string& scenario) {
    if (scenario == "limit_write") races::limit_write_checks();
    if (scenario == "threshold_write") races::threshold_write_checks();
    if (scenario == "ack_beyond" || scenario == "ack_repeat") races::ack_beyond_checks();
    if (scenario == "open_after_ack_ahead") races::open_after_ack_checks();
}
