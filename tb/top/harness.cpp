#include <array>
#include <chrono>
#include <cmath>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "registers.h"
#include "rgmii_host.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

// OPTIONS

static VerilatedContext* context;

static std::string option_text(const char* name, const std::string& fallback) {
    std::string match = context->commandArgsPlusMatch(name);
    std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) == 0) return match.substr(prefix.size());
    return fallback;
}

static long option_number(const char* name, long fallback) {
    std::string text = option_text(name, "");
    return text.empty() ? fallback : strtol(text.c_str(), nullptr, 0);
}

static bool option_flag(const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    return match == std::string("+") + name;
}

// FAILURES

static std::vector<std::string> failures;
static uint64_t now_ps = 0;

static void fail(const char* format, ...) {
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    char stamp[48];
    snprintf(stamp, sizeof stamp, "[%.3f us] ", now_ps / 1e6);
    failures.push_back(std::string(stamp) + text);
    if (failures.size() <= 40) fprintf(stderr, "FAIL %s%s\n", stamp, text);
}

static void note(const char* format, ...) {
    va_list arguments;
    va_start(arguments, format);
    printf("[%.3f us] ", now_ps / 1e6);
    vprintf(format, arguments);
    printf("\n");
    va_end(arguments);
}

// Deterministic choices for loss, duplication and reordering
static uint64_t random_state = 0x9E3779B97F4A7C15ull;
static unsigned random_percent() {
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return unsigned(random_state % 100);
}

// CASE FILES

struct Fragment {
    uint32_t event = 0;
    std::vector<std::array<uint32_t, 3>> records;
    uint32_t flags = 0;
    bool closed = false;
    // Received side only
    uint32_t blocks = 0;
};

struct Summary {
    uint32_t event;
    uint32_t time;
    uint32_t state[8];
    uint32_t blocks[8];
    uint32_t records[8];
};

static std::map<std::string, long> config;
static std::vector<std::vector<uint64_t>> tables;
static std::vector<std::set<int>> channels_used;
static std::vector<std::vector<Fragment>> expected;
static std::set<uint32_t> expected_events;
static int links = 0;

// Fragments whose records may differ from the model because of an injected fault
static std::set<uint32_t> disturbed[8];
static uint32_t unreliable_from[8];
static bool unreliable[8];
static std::map<std::string, std::map<int, uint64_t>> expected_counters;

// Clusters that the board dropped at a finder output or lost to a FIFO
// truncation, which the model does not predict, per link
static uint64_t missing_records[8];
static std::map<uint32_t, size_t> short_fragments[8];    // event, records received
static uint32_t board_counters[8][4];
static bool counters_read = false;
static std::vector<std::vector<std::array<uint32_t, 16>>> expected_histograms;

static bool read_case(const std::string& directory) {
    std::ifstream config_file(directory + "/config.txt");
    if (!config_file) {
        fail("missing %s/config.txt", directory.c_str());
        return false;
    }
    std::string key;
    long value;
    while (config_file >> key >> value) config[key] = value;
    for (const char* required : {"peak_threshold", "split_fraction", "record_limit", "hist_shift",
                                 "events", "links"})
        if (!config.count(required)) {
            fail("config.txt has no %s", required);
            return false;
        }
    links = int(config["links"]);
    if (links < 1 || links > 8) {
        fail("config.txt gives %d links", links);
        return false;
    }
    std::ifstream counters(directory + "/expected/counters.txt");
    if (!counters) {
        fail("missing expected/counters.txt");
        return false;
    }
    std::string name;
    int counter_link;
    uint64_t counter_value;
    while (counters >> name >> counter_link >> counter_value)
        expected_counters[name][counter_link] = counter_value;
    tables.assign(links, {});
    channels_used.assign(links, {});
    expected.assign(links, {});

    for (int k = 0; k < links; k++) {
        std::ifstream table(directory + "/table" + std::to_string(k) + ".hex");
        std::string line;
        while (std::getline(table, line))
            if (!line.empty()) tables[k].push_back(strtoull(line.c_str(), nullptr, 16));
        if (tables[k].size() != 512) {
            fail("table%d.hex has %zu entries, expected 512", k, tables[k].size());
            return false;
        }

        // Channels named by pad headers (type 10, payload 1x)
        std::ifstream stream(directory + "/link" + std::to_string(k) + ".txt");
        if (!stream) {
            fail("missing link%d.txt", k);
            return false;
        }
        while (std::getline(stream, line)) {
            if (line.empty() || line[0] == 'E') continue;
            unsigned word = strtoul(line.c_str(), nullptr, 16);
            if ((word >> 9) == 0x5) channels_used[k].insert(word & 0x1FF);
        }

        std::ifstream histogram(directory + "/expected/histogram" + std::to_string(k) + ".txt");
        expected_histograms.push_back({});
        std::array<uint32_t, 16> bins;
        while (histogram >> bins[0]) {
            for (int bin = 1; bin < 16; bin++) histogram >> bins[bin];
            expected_histograms[k].push_back(bins);
        }
        if (expected_histograms[k].size() != 512) {
            fail("histogram%d.txt has %zu channels, expected 512", k, expected_histograms[k].size());
            return false;
        }

        std::ifstream records(directory + "/expected/records" + std::to_string(k) + ".txt");
        if (!records) {
            fail("missing expected/records%d.txt", k);
            return false;
        }
        int line_number = 0;
        while (std::getline(records, line)) {
            line_number++;
            if (line.empty()) continue;
            std::istringstream fields(line.substr(1));
            bool ok = true;
            if (line[0] == 'F') {
                Fragment fragment;
                ok = bool(fields >> std::hex >> fragment.event);
                expected[k].push_back(fragment);
                expected_events.insert(fragment.event);
            } else if (line[0] == 'R' && !expected[k].empty()) {
                std::array<uint32_t, 3> record;
                ok = bool(fields >> std::hex >> record[0] >> record[1] >> record[2]);
                expected[k].back().records.push_back(record);
            } else if (line[0] == 'X' && !expected[k].empty()) {
                ok = bool(fields >> std::hex >> expected[k].back().flags);
                expected[k].back().closed = true;
                // The model keeps a link after a lock loss, the board excludes it
                if ((expected[k].back().flags & 0x2) && !unreliable[k]) {
                    unreliable[k] = true;
                    unreliable_from[k] = expected[k].back().event;
                }
            } else {
                ok = false;
            }
            if (!ok) {
                fail("records%d.txt line %d not understood: %s", k, line_number, line.c_str());
                return false;
            }
        }
    }

    // A case repeated on every link of the board (+replicate_links) expects
    // the same fragments, counters and histograms on each copy
    int replicate = int(option_number("replicate_links", 0));
    if (replicate > links && replicate <= 8) {
        for (int k = links; k < replicate; k++) {
            tables.push_back(tables[k % links]);
            channels_used.push_back(channels_used[k % links]);
            expected.push_back(expected[k % links]);
            expected_histograms.push_back(expected_histograms[k % links]);
            unreliable[k] = unreliable[k % links];
            unreliable_from[k] = unreliable_from[k % links];
            for (auto& [name, values] : expected_counters)
                if (values.count(k % links)) values[k] = values[k % links];
        }
        links = replicate;
    }

    // A fragment the model lost whole (its header was lost) leaves the board's
    // view of that link open, so the link is taken as unreliable from there
    for (int k = 0; k < links; k++) {
        std::set<uint32_t> present;
        for (const Fragment& fragment : expected[k]) present.insert(fragment.event);
        for (uint32_t event : expected_events)
            if (!present.count(event) && (!unreliable[k] || event < unreliable_from[k])) {
                unreliable[k] = true;
                unreliable_from[k] = event;
            }
    }
    return true;
}

// HOSTS

static const uint32_t board_ip = 0xC0A80114;        // 192.168.1.20
static const MacAddress board_default_mac = {{0x02, 0x00, 0x00, 0x54, 0x50, 0x43}};
static const uint16_t board_record_port = 31000;
static const uint16_t board_register_port = 31001;

static EthernetSegment segment;
static HostStack host_a("host A", {{0x02, 0x10, 0x00, 0x00, 0x00, 0x0A}}, 0xC0A8010A);
static HostStack host_b("host B", {{0x02, 0x10, 0x00, 0x00, 0x00, 0x0B}}, 0xC0A8010B);
static uint16_t ip_identification = 1;

// An urgent frame goes on the wire ahead of the queue, with no gap
static void send_udp(HostStack& host, uint16_t source_port, uint16_t destination_port,
                     const Bytes& payload, bool urgent = false) {
    const MacAddress& mac = host.board_known ? host.board_mac : board_default_mac;
    Bytes frame = host.udp_frame(mac, board_ip, source_port, destination_port, payload,
                                 ip_identification++);
    if (urgent) segment.send_now(frame);
    else segment.send(frame);
}

static void put16(Bytes& out, uint32_t value) {
    out.push_back((value >> 8) & 255);
    out.push_back(value & 255);
}
static void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}
static uint32_t get32(const uint8_t* p) {
    return (uint32_t(p[0]) << 24) | (uint32_t(p[1]) << 16) | (uint32_t(p[2]) << 8) | p[3];
}

// REGISTER CLIENT

static uint64_t last_write_ps = 0;           // the last request that wrote a register

struct Operation {
    bool write;
    uint32_t address;
    uint32_t data;
    bool error = false;
};

using ReplyCheck = std::function<void(const std::vector<Operation>&)>;

struct RegisterClient {
    HostStack* host;
    uint16_t port;
    uint32_t sequence = 1;
    bool waiting = false;
    uint32_t waiting_sequence = 0;
    Bytes request;
    uint64_t sent_at = 0;
    int attempts = 0;
    std::vector<Operation> operations;
    ReplyCheck check;
    uint64_t replies = 0;

    void start(std::vector<Operation> list, ReplyCheck on_reply, uint32_t forced_sequence = 0,
               bool urgent = false) {
        operations = std::move(list);
        check = std::move(on_reply);
        waiting_sequence = forced_sequence ? forced_sequence : sequence++;
        request.clear();
        put16(request, 0x5450);
        request.push_back(0x10);
        request.push_back(uint8_t(operations.size()));
        put32(request, waiting_sequence);
        for (const Operation& operation : operations) {
            request.push_back(operation.write ? 0x02 : 0x01);
            request.push_back((operation.address >> 16) & 255);
            put16(request, operation.address & 0xFFFF);
            put32(request, operation.write ? operation.data : 0);
        }
        waiting = true;
        attempts = 0;
        for (const Operation& operation : operations)
            if (operation.write) last_write_ps = now_ps;
        transmit(urgent);
    }

    void transmit(bool urgent = false) {
        send_udp(*host, port, board_register_port, request, urgent);
        sent_at = now_ps;
        attempts++;
    }

    // Retries keep the sequence number, so the board answers from its stored reply
    void poll() {
        if (waiting && now_ps - sent_at > 200'000'000ull) {
            if (attempts >= 5) {
                fail("%s: no reply to register request %u after %d attempts", host->name.c_str(),
                     waiting_sequence, attempts);
                waiting = false;
            } else {
                transmit();
            }
        }
    }

    void receive(const Datagram& datagram) {
        const Bytes& reply = datagram.payload;
        if (reply.size() < 8 || reply[0] != 0x54 || reply[1] != 0x50 || reply[2] != 0x11) {
            fail("%s: malformed register reply", host->name.c_str());
            return;
        }
        uint32_t reply_sequence = get32(&reply[4]);
        if (!waiting || reply_sequence != waiting_sequence) {
            note("%s: stray register reply %u ignored", host->name.c_str(), reply_sequence);
            return;
        }
        size_t count = reply[3];
        if (count != operations.size() || reply.size() < 8 + 8 * count) {
            fail("%s: reply %u carries %zu operations, request had %zu", host->name.c_str(),
                 reply_sequence, count, operations.size());
            waiting = false;
            return;
        }
        std::vector<Operation> answered = operations;
        for (size_t i = 0; i < count; i++) {
            const uint8_t* entry = &reply[8 + 8 * i];
            uint32_t address = (uint32_t(entry[1]) << 16) | (uint32_t(entry[2]) << 8) | entry[3];
            if ((entry[0] & 0x7F) != (operations[i].write ? 0x02 : 0x01) ||
                address != operations[i].address)
                fail("%s: reply %u operation %zu is %02x at %06x, request was %s at %06x",
                     host->name.c_str(), reply_sequence, i, entry[0], address,
                     operations[i].write ? "write" : "read", operations[i].address);
            answered[i].error = entry[0] & 0x80;
            answered[i].data = get32(entry + 4);
        }
        waiting = false;
        replies++;
        if (check) check(answered);
    }
};

static RegisterClient client_a{&host_a, 41001};
static RegisterClient client_b{&host_b, 42001};

static ReplyCheck expect_no_error(const std::string& what) {
    return [what](const std::vector<Operation>& answered) {
        for (const Operation& operation : answered)
            if (operation.error)
                fail("%s: register %06x answered with an error", what.c_str(), operation.address);
    };
}

// RECORD STREAM

static const uint16_t host_record_port = 41000;
static uint32_t session = 0x5EED0001;
static bool session_open = false;
static Bytes stream;                       // contiguous bytes since the session opened
static size_t parsed = 0;
static bool stream_broken = false;          // nothing after a lost block boundary can be checked
static uint64_t datagrams = 0, resent_datagrams = 0, dropped_datagrams = 0, gap_datagrams = 0;
static uint64_t acks_sent = 0;
static std::vector<std::vector<Fragment>> received;
static std::map<uint32_t, Summary> summaries;
static std::deque<std::pair<uint64_t, uint64_t>> pending_acks;   // (time, offset)
static uint64_t reset_time_ps = 0;          // end of a domain reset placed by the scenario
static size_t reopen_offset = 0;            // host stream length when a new session opened
static bool first_cycle_probe_sent = false;   // request timed for the first receive clock
static std::map<uint32_t, uint64_t> trigger_times;

// A scenario may look at each record datagram first, and takes it out of the
// stream by returning true
static std::function<bool(const Bytes&)> record_watch;

// Scenario settings for the acknowledge path
static unsigned datagram_loss = 0, ack_loss = 0, ack_duplicate = 0, ack_reorder = 0;
static uint64_t holdoff_start_ps = 0, holdoff_end_ps = 0;

static void send_ack(uint64_t offset) {
    Bytes ack;
    put16(ack, 0x5450);
    ack.push_back(0x02);
    ack.push_back(0);
    put32(ack, session);
    put32(ack, uint32_t(offset >> 32));
    put32(ack, uint32_t(offset));
    send_udp(host_a, host_record_port, board_record_port, ack);
    acks_sent++;
}

// The host repeats its open every 20 us until a datagram of the session arrives
static bool session_confirmed = false;
static uint64_t session_opened_at = 0;

static void open_session() {
    session_confirmed = false;
    session_opened_at = now_ps;
    Bytes open;
    put16(open, 0x5450);
    open.push_back(0x03);
    open.push_back(0);
    put32(open, session);
    put32(open, 0);
    put32(open, 0);
    send_udp(host_a, host_record_port, board_record_port, open);
}

static void parse_blocks() {
    while (true) {
        size_t words = (stream.size() - parsed) / 4;
        if (words < 2) return;
        const uint8_t* at = &stream[parsed];
        uint32_t h0 = get32(at);
        unsigned type = h0 >> 28;
        if (type == 1) {
            uint32_t h1 = get32(at + 4);
            unsigned count = h1 & 0x7F;
            if (count > 64) {
                fail("block at byte %zu has %u records", parsed, count);
                parsed = stream.size();
                return;
            }
            if (words < 2 + 3 * count) return;
            unsigned link = (h0 >> 24) & 15;
            uint32_t event = h0 & 0xFFFFFF;
            unsigned index = (h1 >> 7) & 0xFF;
            bool last = (h1 >> 15) & 1;
            static bool skipping[8];
            if (link < 8 && index == 0) {
                skipping[link] = false;
                // After a scenario reset a fragment may be delivered again from the ring
                if (reset_time_ps)
                    for (const Fragment& fragment : received[link])
                        if (fragment.event == event && fragment.closed) skipping[link] = true;
            }
            if (link >= 8) {
                fail("block for link %u", link);
            } else if (skipping[link]) {
                note("link %u event %06x block %u delivered again after the reset", link, event, index);
            } else {
                auto& list = received[link];
                if (index == 0) {
                    Fragment fragment;
                    fragment.event = event;
                    list.push_back(fragment);
                } else if (list.empty() || list.back().event != event || list.back().closed ||
                           list.back().blocks != index) {
                    fail("link %u event %06x: block %u out of order", link, event, index);
                }
                if (!list.empty()) {
                    Fragment& fragment = list.back();
                    for (unsigned r = 0; r < count; r++)
                        fragment.records.push_back({get32(at + 8 + 12 * r), get32(at + 12 + 12 * r),
                                                    get32(at + 16 + 12 * r)});
                    fragment.blocks++;
                    fragment.flags = h1 >> 16;
                    fragment.closed = last;
                }
            }
            parsed += 4 * (2 + 3 * count);
        } else if (type == 2) {
            if (words < 10) return;
            Summary summary;
            summary.event = h0 & 0xFFFFFF;
            summary.time = get32(at + 4);
            for (int k = 0; k < 8; k++) {
                uint32_t entry = get32(at + 8 + 4 * k);
                summary.state[k] = entry >> 28;
                if (((entry >> 24) & 15) != unsigned(k))
                    fail("summary %06x: entry %d names link %u", summary.event, k, (entry >> 24) & 15);
                summary.blocks[k] = (entry >> 16) & 0xFF;
                summary.records[k] = entry & 0xFFFF;
            }
            if (summaries.count(summary.event) && !reset_time_ps)
                fail("summary for event %06x twice", summary.event);
            summaries[summary.event] = summary;
            parsed += 40;
        } else {
            fail("unknown block type %u at stream byte %zu (word %08x), stopping the run", type,
                 parsed, h0);
            parsed = stream.size();
            stream_broken = true;
            return;
        }
    }
}

// Arrival of every record datagram at the host, for the rate at the RGMII port
struct DatagramTime {
    uint64_t time_ps;
    uint64_t offset;
    size_t length;
    bool resent;
    unsigned records;
};
static std::vector<DatagramTime> datagram_times;

// A datagram carries whole blocks, so its records are counted from its own headers
static void record_datagram_time(const Bytes& payload) {
    uint64_t offset = (uint64_t(get32(&payload[8])) << 32) | get32(&payload[12]);
    unsigned records = 0;
    size_t at = 16;
    while (at + 8 <= payload.size()) {
        unsigned type = get32(&payload[at]) >> 28;
        unsigned count = get32(&payload[at + 4]) & 0x7F;
        if (type == 1) {
            records += count;
            at += 4 * (2 + 3 * count);
        } else if (type == 2) {
            at += 40;
        } else {
            break;
        }
    }
    datagram_times.push_back({now_ps, offset, payload.size() - 16, bool(payload[3] & 1), records});
}

static void receive_records(const Datagram& datagram) {
    const Bytes& payload = datagram.payload;
    if (payload.size() < 16 || payload[0] != 0x54 || payload[1] != 0x50) {
        fail("malformed datagram on the record port");
        return;
    }
    if (payload[2] != 0x01) {
        fail("record port datagram of type %02x", payload[2]);
        return;
    }
    if (record_watch && record_watch(payload)) return;
    if (!session_open) {
        fail("records before a session was opened");
        return;
    }
    if (get32(&payload[4]) != session) {
        fail("datagram for session %08x, open session is %08x", get32(&payload[4]), session);
        return;
    }
    if (payload.size() - 16 > 1456 || (payload.size() - 16) % 4 != 0) {
        fail("datagram with %zu bytes of blocks", payload.size() - 16);
        return;
    }
    datagrams++;
    session_confirmed = true;
    if (payload[3] & 1) resent_datagrams++;
    record_datagram_time(payload);
    if (datagram_loss && random_percent() < datagram_loss) {
        dropped_datagrams++;
        return;
    }

    uint64_t offset = (uint64_t(get32(&payload[8])) << 32) | get32(&payload[12]);
    offset += reopen_offset;
    size_t length = payload.size() - 16;
    if (option_flag("trace_datagrams")) {
        std::string words;
        for (size_t i = 16; i + 4 <= payload.size() && i < 16 + 4 * 12; i += 4) {
            char text[12];
            snprintf(text, sizeof text, " %08x", get32(&payload[i]));
            words += text;
        }
        note("datagram offset %" PRIu64 " length %zu flags %02x:%s", offset, length, payload[3],
             words.c_str());
    }
    if (offset > stream.size()) {
        gap_datagrams++;
    } else {
        // A resent range must carry the same bytes as before
        size_t overlap = std::min<size_t>(length, stream.size() - offset);
        if (memcmp(&stream[offset], &payload[16], overlap) != 0)
            fail("resent bytes at offset %" PRIu64 " differ from the first copy", offset);
        stream.insert(stream.end(), payload.begin() + 16 + overlap, payload.end());
        parse_blocks();
    }

    // Acknowledge what is held contiguously
    uint64_t delay = 2'000'000;   // 2 us of host turnaround
    pending_acks.push_back({now_ps + delay, stream.size() - reopen_offset});
}

static void service_acks() {
    if (now_ps >= holdoff_start_ps && now_ps < holdoff_end_ps) return;
    while (!pending_acks.empty() && pending_acks.front().first <= now_ps) {
        uint64_t offset = pending_acks.front().second;
        pending_acks.pop_front();
        if (ack_loss && random_percent() < ack_loss) continue;
        if (ack_reorder && random_percent() < ack_reorder && !pending_acks.empty()) {
            // Send the later acknowledge first
            send_ack(pending_acks.front().second);
            pending_acks.pop_front();
        }
        send_ack(offset);
        if (ack_duplicate && random_percent() < ack_duplicate) send_ack(offset);
    }
}

// LINK NOTES FROM THE FRONT-END MODELS

enum { NOTE_FRAGMENT_START, NOTE_FRAGMENT_END, NOTE_TRIGGER, NOTE_DISTURBED, NOTE_DEAD_START,
       NOTE_DEAD_END, NOTE_COMMAND, NOTE_LOAD_ERROR, NOTE_PARITY_ERROR, NOTE_SLIP, NOTE_SILENT };

static bool injected[8];         // slip, dead clock or silence placed by the testbench
static bool silent[8];

static int fragments_started[8], fragments_finished[8], triggers_seen[8];
static uint64_t last_fragment_end_ps = 0;
static int sending_event[8];
static int reset_fragment_event = -1;      // fragment in flight when a link reset was requested
static int triggers_fired = 0;
static int triggers_allowed = 0;
static int sdram_errors = 0;
static int board_busy = 0;

// SEQUENCER

using Step = std::function<bool()>;
static std::deque<Step> steps;
static bool finished = false;
static uint64_t phase_start = 0;

static Step wait_until(uint64_t time_ps) {
    return [time_ps] { return now_ps >= time_ps; };
}

// Waits a time from when the step is first polled
static Step wait_until_relative(uint64_t delay_ps) {
    auto until = std::make_shared<uint64_t>(0);
    return [until, delay_ps] {
        if (*until == 0) *until = now_ps + delay_ps;
        return now_ps >= *until;
    };
}

static Step run_request(RegisterClient& client, std::vector<Operation> operations,
                        ReplyCheck check, uint32_t sequence = 0) {
    auto started = std::make_shared<bool>(false);
    return [&client, operations, check, started, sequence] {
        if (!*started) {
            if (client.waiting) return false;
            client.start(operations, check, sequence);
            *started = true;
            return false;
        }
        return !client.waiting;
    };
}

// Writes in requests of at most 32 operations
static void queue_writes(RegisterClient& client, const std::vector<Operation>& writes,
                         const std::string& what) {
    for (size_t first = 0; first < writes.size(); first += 32) {
        std::vector<Operation> batch(writes.begin() + first,
                                     writes.begin() + std::min(writes.size(), first + 32));
        steps.push_back(run_request(client, batch, expect_no_error(what)));
    }
}

static bool near_reset(uint32_t event, int link);
static bool reset_touches(int link);

// Time for the board to take traffic again after a scenario reset: the links
// and the event builder wait their stable and rejoin times after a link or
// core reset
static uint64_t reset_settle_ps() {
    std::string domain = option_text("reset_domain", "");
    long fallback = domain == "core" ? 250 : domain.compare(0, 4, "link") == 0 ? 300 : 50;
    return uint64_t(option_number("reset_settle_us", fallback)) * 1'000'000;
}

static bool records_complete() {
    for (uint32_t event : expected_events)
        if (!summaries.count(event) && !near_reset(event, -1)) return false;
    return true;
}

#include "shell_map.h"
#include "busy_run.h"
#include "flash_scenarios.h"
#include "link_faults.h"
#include "register_races.h"
#include "core_reset.h"

static void build_sequence(const std::string& scenario) {
    steps.push_back(wait_until(uint64_t(option_number("boot_us", 150)) * 1'000'000));

    // ADDRESS RESOLUTION
    steps.push_back([] {
        static uint64_t asked = 0;
        if (host_a.board_known) return true;
        if (asked == 0 || now_ps - asked > 20'000'000) {
            segment.send(host_a.arp_frame(false, {}, board_ip));
            asked = now_ps;
        }
        return false;
    });
    steps.push_back([] {
        note("ARP answered by %02x:%02x:%02x:%02x:%02x:%02x", host_a.board_mac.octet[0],
             host_a.board_mac.octet[1], host_a.board_mac.octet[2], host_a.board_mac.octet[3],
             host_a.board_mac.octet[4], host_a.board_mac.octet[5]);
        return true;
    });

    // IDENTIFICATION
    int variant = int(option_number("variant", 0));
    steps.push_back(run_request(client_a, {{false, reg::id, 0}}, [variant](const auto& answered) {
        uint32_t id = answered[0].data;
        note("identification %08x", id);
        if (answered[0].error || (id >> 16) != 0x7C50 || int(id & 0xFF) != variant)
            fail("identification register %08x, expected magic 7c50 and variant %d", id, variant);
    }));
    if (build_flash_sequence(scenario, variant)) return;

    // CONFIGURATION
    std::vector<Operation> writes;
    writes.push_back({true, reg::link_enable, uint32_t((1u << links) - 1)});
    writes.push_back({true, reg::peak_threshold, uint32_t(config["peak_threshold"])});
    writes.push_back({true, reg::split_fraction, uint32_t(config["split_fraction"])});
    // The shell map runs write it in every image, so that their requests match
    if (variant == 1 || scenario == "shell_map")
        writes.push_back({true, reg::hist_shift, uint32_t(config["hist_shift"])});
    writes.push_back({true, reg::record_limit, uint32_t(config["record_limit"])});
    writes.push_back({true, reg::resend_timeout_us, uint32_t(option_number("resend_us", 100))});
    if (option_number("event_timeout", 0))
        writes.push_back({true, reg::event_timeout, uint32_t(option_number("event_timeout", 0))});
    if (option_number("rejoin_time", 0))
        writes.push_back({true, reg::rejoin_time, uint32_t(option_number("rejoin_time", 0))});
    // Whole tables lean on the channel step after each entry, short runs write
    // only the channels that the link files name
    bool full_tables = option_flag("full_tables");
    for (int k = 0; k < links; k++) {
        if (full_tables) writes.push_back({true, reg::table_select, uint32_t(k << 9)});
        for (int channel = 0; channel < 512; channel++) {
            if (!full_tables && !channels_used[k].count(channel)) continue;
            uint64_t entry = tables[k][channel];
            if (!full_tables) writes.push_back({true, reg::table_select, uint32_t(k << 9 | channel)});
            writes.push_back({true, reg::table_low, uint32_t(entry)});
            writes.push_back({true, reg::table_high, uint32_t(entry >> 32)});
        }
    }
    queue_writes(client_a, writes, "configuration");

    // Read back the parameters
    steps.push_back(run_request(client_a,
                                {{false, reg::peak_threshold, 0}, {false, reg::split_fraction, 0},
                                 {false, reg::record_limit, 0}},
                                [](const auto& answered) {
        long wanted[3] = {config["peak_threshold"], config["split_fraction"], config["record_limit"]};
        for (int i = 0; i < 3; i++)
            if (answered[i].error || answered[i].data != uint32_t(wanted[i]))
                fail("register %06x reads %u, written %ld", answered[i].address, answered[i].data,
                     wanted[i]);
    }));

    // TWO HOSTS, ONE SEQUENCE NUMBER
    if (scenario == "two_hosts") {
        steps.push_back([] {
            static uint64_t asked = 0;
            if (host_b.board_known) return true;
            if (asked == 0 || now_ps - asked > 20'000'000) {
                segment.send(host_b.arp_frame(false, {}, board_ip));
                asked = now_ps;
            }
            return false;
        });
        const uint32_t shared = 0x77;
        steps.push_back(run_request(client_a, {{true, reg::scratch, 0x11111111}},
                                    expect_no_error("host A write"), shared));
        steps.push_back(run_request(client_b, {{false, reg::scratch, 0}}, [](const auto& answered) {
            if (answered[0].data != 0x11111111)
                fail("host B read scratch %08x with host A's sequence number, expected 11111111",
                     answered[0].data);
        }, shared));
        steps.push_back(run_request(client_b, {{true, reg::scratch, 0x22222222}},
                                    expect_no_error("host B write"), shared + 1));
        // Host A repeats its request: answered from the stored reply, not run again
        steps.push_back(run_request(client_a, {{true, reg::scratch, 0x11111111}},
                                    expect_no_error("host A repeat"), shared));
        steps.push_back(run_request(client_a, {{false, reg::scratch, 0}}, [](const auto& answered) {
            if (answered[0].data != 0x22222222)
                fail("scratch %08x after host A repeated its request, expected 22222222 (the "
                     "repeat ran again)", answered[0].data);
        }, shared + 1));
    }

    if (scenario == "busy") busy_setup_steps();

    // Links of the case included before the first trigger
    steps.push_back([] {
        static uint64_t asked = 0, first = 0;
        static bool included = false;
        uint32_t mask = (1u << links) - 1;
        if (included) return true;
        if (first == 0) first = now_ps;
        if (now_ps - first > 1'000'000'000ull) {
            fail("links %02x not included within 1 ms", mask);
            return true;
        }
        if (!client_a.waiting && now_ps - asked > 10'000'000) {
            asked = now_ps;
            client_a.start({{false, reg::link_status, 0}}, [mask](const auto& answered) {
                if ((answered[0].data & mask) == mask) {
                    included = true;
                    note("link status %08x, case links included", answered[0].data);
                }
            });
        }
        return false;
    });

    // The event builder takes a link in only after its own rejoin time
    steps.push_back(wait_until_relative(uint64_t(option_number("rejoin_time", 100) + 10) * 1'000'000));

    // RUN
    steps.push_back(run_request(client_a, {{true, reg::run_control, 1}},
                                expect_no_error("run control")));
    // The open_after_ack_ahead run opens its first session once a backlog waits in the ring
    bool open_later = scenario == "open_after_ack_ahead";
    steps.push_back([open_later] {
        if (!open_later) open_session();
        session_open = !open_later;
        phase_start = now_ps;
        uint64_t holdoff = uint64_t(option_number("ack_holdoff_us", 0)) * 1'000'000;
        holdoff_start_ps = now_ps + uint64_t(option_number("ack_holdoff_after_us", 20)) * 1'000'000;
        holdoff_end_ps = holdoff_start_ps + holdoff;
        if (open_later) note("triggers enabled, no session open");
        else note("session %08x opened, triggers enabled", session);
        // A reset scenario keeps the last trigger back until the board has settled
        triggers_allowed = int(config["events"]) - (option_text("reset_domain", "").empty() ? 0 : 1);
        return true;
    });

    // RESET OF ONE DOMAIN IN MID-TRAFFIC
    std::string domain = option_text("reset_domain", "");
    if (!domain.empty() && !forced_reset_steps(domain)) {
        uint32_t bits = domain == "memory" ? 1 : domain == "core" ? 2 : domain == "ethernet" ? 4
                      : domain.compare(0, 4, "link") == 0 ? (1u << (8 + atoi(domain.c_str() + 4)))
                      : 0;
        if (!bits) fail("unknown reset domain %s", domain.c_str());
        steps.push_back(wait_until_relative(uint64_t(option_number("reset_after_us", 40)) * 1'000'000));

        // A link reset can be placed inside a fragment that the link is sending
        if (option_flag("reset_in_fragment") && domain.compare(0, 4, "link") == 0)
            steps.push_back([domain] {
                int link = atoi(domain.c_str() + 4);
                if (fragments_started[link] <= fragments_finished[link]) return false;
                reset_fragment_event = sending_event[link];
                note("link %d reset requested inside the fragment of event %06x", link,
                     reset_fragment_event);
                return true;
            });

        // The access right after the reset goes to a register of the same domain
        uint32_t probe = domain == "core" ? reg::peak_threshold
                       : domain == "ethernet" ? reg::resend_timeout_us
                       : domain == "memory" ? reg::ring_write_pointer : reg::link_status;
        // The Ethernet unit cannot answer a request that resets it, and a retry
        // would be run again because the reset clears the stored replies, so
        // that request is sent once and the probe follows in its own request
        if (domain == "ethernet") {
            steps.push_back([bits] {
                client_a.start({{true, reg::reset, bits}}, nullptr);
                client_a.waiting = false;
                reset_time_ps = now_ps;
                note("Ethernet reset requested without waiting for a reply");
                return true;
            });
            // The probe leaves from tb_reset_released on the first receive clock
            steps.push_back([] { return first_cycle_probe_sent && !client_a.waiting; });
        } else {
            std::vector<Operation> reset_access = {{true, reg::reset, bits}, {false, probe, 0}};
            if (domain == "core") reset_access.push_back({false, reg::records_written, 0});
            steps.push_back(run_request(client_a, reset_access, [domain](const auto& answered) {
                reset_time_ps = now_ps;
                reset_answers = answered;
                const Operation& read = answered.back();
                note("reset of %s: %zu operations answered, read of %06x %s %08x", domain.c_str(),
                     answered.size(), read.address, read.error ? "error" : "ok", read.data);
                if (answered[0].error) fail("reset register write answered with an error");
                if (read.error) fail("read of %06x after the %s reset answered with an error",
                                     read.address, domain.c_str());
            }));
        }

        // An Ethernet reset ends the session, so the host opens a new one
        if (domain == "ethernet")
            steps.push_back([] {
                session++;
                reopen_offset = stream.size();
                open_session();
                note("session %08x opened after the Ethernet reset", session);
                return true;
            });

        // A memory reset empties the ring and closes the session. Bytes past
        // the last whole block are lost, and the new session starts at offset 0.
        if (domain == "memory")
            steps.push_back([] {
                session++;
                stream.resize(parsed);
                reopen_offset = parsed;
                pending_acks.clear();
                open_session();
                note("session %08x opened after the memory reset, stream cut to %zu bytes", session,
                     parsed);
                return true;
            });
    }

    if (!domain.empty()) {
        steps.push_back(wait_until_relative(reset_settle_ps()));
        steps.push_back([] {
            triggers_allowed = int(config["events"]);
            note("last trigger allowed after the reset has settled");
            return true;
        });
    }

    link_fault_steps();
    if (scenario == "busy") busy_run_steps();
    race_run_steps(scenario);
    core_reset::run_steps(scenario);

    // RECORDS
    steps.push_back([] {
        if (!records_complete()) return false;
        note("all %zu event summaries received", expected_events.size());
        return true;
    });

    // Every byte acknowledged, so the ring must be empty
    steps.push_back([] { return now_ps >= holdoff_end_ps && pending_acks.empty(); });
    steps.push_back(wait_until_relative(20'000'000));
    steps.push_back(run_request(client_a,
                                {{false, reg::session_ack_pointer, 0},
                                 {false, reg::session_send_pointer, 0},
                                 {false, reg::ring_write_pointer, 0}},
                                [](const auto& answered) {
        note("ring pointers: acknowledge %06x, send %06x, write %06x", answered[0].data,
             answered[1].data, answered[2].data);
        if (answered[0].data != answered[2].data || answered[1].data != answered[2].data)
            fail("data left unacknowledged or unsent at the end: acknowledge %06x, send %06x, "
                 "write %06x", answered[0].data, answered[1].data, answered[2].data);
    }));
    steps.push_back(run_request(client_a,
                                {{false, reg::triggers_accepted, 0},
                                 {false, reg::triggers_refused_busy, 0},
                                 {false, reg::link_status, 0}},
                                [](const auto& answered) {
        note("triggers accepted %u, refused while busy %u, link status %08x", answered[0].data,
             answered[1].data, answered[2].data);
        uint32_t fired = uint32_t(triggers_fired - triggers_before_restart);
        if (answered[0].data != fired && !option_flag("trigger_ignore_busy"))
            fail("%u triggers fired, board accepted %u", fired, answered[0].data);
        // Drops and truncations must never cost a healthy link its place
        for (int k = 0; k < links; k++)
            if (!unreliable[k] && !injected[k] && !reset_touches(k) && !(answered[2].data >> k & 1))
                fail("link %d excluded at the end of the run (link status %08x)", k, answered[2].data);
    }));

    if (scenario == "shell_map") shell_map_steps(variant);
    if (scenario == "busy") busy_check_steps();
    race_check_steps(scenario);
    core_reset::check_steps();

    // Core counters against the model, where no fault was injected
    std::vector<Operation> counter_reads;
    for (int k = 0; k < links; k++)
        for (int index = 0; index < 4; index++)
            counter_reads.push_back({false, uint32_t(reg::link_counters + 4 * k + index), 0});
    steps.push_back(run_request(client_a, counter_reads, [](const auto& answered) {
        static const char* names[4] = {"clusters_out", "clusters_dropped", "noise_clusters",
                                       "format_errors"};
        static const uint64_t widths[4] = {1ull << 32, 1ull << 32, 1ull << 32, 1ull << 16};
        for (size_t i = 0; i < answered.size(); i++) {
            int k = int(i / 4), index = int(i % 4);
            if (answered[i].error) {
                fail("counter register %06x answered with an error", answered[i].address);
                continue;
            }
            if (!expected_counters[names[index]].count(k)) {
                fail("counters.txt has no %s for link %d", names[index], k);
                continue;
            }
            board_counters[k][index] = answered[i].data;
            counters_read = true;
            // Clusters out and dropped are compared at the end, after the drops are known
            if (index < 2) continue;
            uint64_t want = expected_counters[names[index]][k] % widths[index];
            bool lenient = unreliable[k] || !disturbed[k].empty() || reset_touches(k);
            if (answered[i].data != want && !lenient)
                fail("link %d %s reads %u, model %" PRIu64, k, names[index], answered[i].data, want);
        }
    }));

    // Histograms of the channels the case uses, one channel a request. The
    // shell map run leaves them to the calibration run, to save its wall time.
    if (variant == 1) {
        for (int k = 0; k < (scenario == "shell_map" ? 0 : links); k++) {
            std::vector<int> channels(channels_used[k].begin(), channels_used[k].end());
            for (size_t first = 0; first < channels.size(); first++) {
                std::vector<Operation> reads;
                for (size_t c = first; c < first + 1; c++) {
                    reads.push_back({true, reg::hist_address, uint32_t(k << 13 | channels[c] << 4)});
                    for (int bin = 0; bin < 16; bin++) reads.push_back({false, reg::hist_data, 0});
                }
                steps.push_back(run_request(client_a, reads, [k, channels, first](const auto& answered) {
                    for (size_t i = 0; i < answered.size(); i++) {
                        int channel = channels[first + i / 17];
                        int bin = int(i % 17) - 1;
                        if (answered[i].error) {
                            fail("histogram access %06x answered with an error", answered[i].address);
                            continue;
                        }
                        if (bin < 0 || unreliable[k] || !disturbed[k].empty() || reset_time_ps) continue;
                        if (answered[i].data != expected_histograms[k][channel][bin])
                            fail("link %d channel %d bin %d: histogram %u, model %u", k, channel, bin,
                                 answered[i].data, expected_histograms[k][channel][bin]);
                    }
                }));
            }
        }
    } else {
        // Physics and golden images have no histogrammers
        steps.push_back(run_request(client_a, {{false, reg::hist_data, 0}}, [](const auto& answered) {
            if (!answered[0].error) fail("histogram window answered without an error outside calibration");
        }));
    }

    steps.push_back([] {
        finished = true;
        return true;
    });
}

// CHECKS

// Whether a scenario reset may lose traffic of a link (-1 for the event
// summaries). A link reset loses only its own link's fragments, Ethernet,
// transmit and receive resets keep the ring and lose nothing, and control,
// core and memory resets lose any link.
static bool reset_touches(int link) {
    std::string domain = option_text("reset_domain", "");
    if (core_reset::touched()) return true;
    if (reset_time_ps == 0 || domain.empty() || domain == "ethernet" || domain == "transmit" ||
        domain == "receive")
        return false;
    if (domain.compare(0, 4, "link") == 0) return link == atoi(domain.c_str() + 4);
    return true;
}

// Events triggered from shortly before a scenario reset until the links are
// back may be lost, in part or whole, where the reset touches the link
static bool near_reset(uint32_t event, int link) {
    if (core_reset::active) return core_reset::lenient(event);
    if (!reset_touches(link) || !trigger_times.count(event)) return false;
    uint64_t time = trigger_times[event];
    return time + 100'000'000 >= reset_time_ps && time <= reset_time_ps + reset_settle_ps();
}

static bool records_equal(const Fragment& a, const Fragment& b) { return a.records == b.records; }

static void check_results() {
    // Planted faults for the drop and reset checks: one record of link 0's
    // first fragment changed (+plant_record=flip) or taken out
    // (+plant_record=remove), or the flags of link 0's fragments cleared
    // (+plant_record=unflag)
    std::string plant = option_text("plant_record", "");
    if (plant == "unflag") {
        for (Fragment& fragment : received[0]) fragment.flags = 0;
        note("planted fault: flags of link 0's fragments cleared");
    } else if (!plant.empty() && !received[0].empty() && received[0][0].records.size() > 10) {
        auto& records = received[0][0].records;
        if (plant == "flip") records[10][2] ^= 0x40;
        else records.erase(records.begin() + 10);
        note("planted fault: record 10 of link 0's first fragment %s", plant == "flip" ? "changed" : "removed");
    }

    // The core reset runs give their own outcome ahead of the record comparison
    core_reset::checks();

    for (int k = 0; k < 8; k++) {
        const std::vector<Fragment> none;
        const std::vector<Fragment>& want = k < links ? expected[k] : none;
        const std::vector<Fragment>& got = received[k];
        size_t g = 0;
        size_t matched_records = 0;
        for (const Fragment& fragment : want) {
            bool lenient = disturbed[k].count(fragment.event) || near_reset(fragment.event, k) ||
                           (unreliable[k] && fragment.event >= unreliable_from[k]);
            if (g < got.size() && got[g].event == fragment.event) {
                const Fragment& have = got[g++];
                if (!have.closed) fail("link %d event %06x: last block never arrived", k, fragment.event);
                // Drops the model cannot predict: output drop and high-water truncation
                uint32_t timing_flags = have.flags & ~fragment.flags & 0x24;
                if (!lenient && timing_flags && (have.flags & ~0x24u) == (fragment.flags & ~0x24u)) {
                    size_t found = 0;
                    for (const auto& record : fragment.records)
                        if (found < have.records.size() && have.records[found] == record) found++;
                    if (found != have.records.size()) {
                        fail("link %d event %06x: %zu records received with flags %04x are not in "
                             "order a subsequence of the %zu expected, record %zu not found", k,
                             fragment.event, have.records.size(), have.flags,
                             fragment.records.size(), found);
                        fail("  record %zu is %08x %08x %08x", found, have.records[found][0],
                             have.records[found][1], have.records[found][2]);
                    } else {
                        matched_records += have.records.size();
                    }
                    missing_records[k] += fragment.records.size() - have.records.size();
                    short_fragments[k][fragment.event] = have.records.size();
                    note("link %d event %06x: flags %04x, %zu of %zu records, %zu missing", k,
                         fragment.event, have.flags, have.records.size(), fragment.records.size(),
                         fragment.records.size() - have.records.size());
                } else if (!lenient) {
                    if (!records_equal(have, fragment)) {
                        size_t n = std::min(have.records.size(), fragment.records.size()), first = 0;
                        while (first < n && have.records[first] == fragment.records[first]) first++;
                        fail("link %d event %06x: %zu records received, %zu expected, first "
                             "difference at record %zu", k, fragment.event, have.records.size(),
                             fragment.records.size(), first);
                        if (first < n)
                            fail("  received %08x %08x %08x, expected %08x %08x %08x",
                                 have.records[first][0], have.records[first][1], have.records[first][2],
                                 fragment.records[first][0], fragment.records[first][1],
                                 fragment.records[first][2]);
                    } else {
                        matched_records += have.records.size();
                    }
                    if (have.flags != fragment.flags)
                        fail("link %d event %06x: flags %04x, expected %04x", k, fragment.event,
                             have.flags, fragment.flags);
                } else if (!records_equal(have, fragment) && (have.flags & 0x1CF) == 0) {
                    fail("link %d event %06x: disturbed fragment differs but carries no error "
                         "flag (%04x)", k, fragment.event, have.flags);
                } else if (disturbed[k].count(fragment.event) && (have.flags & 0x183) == 0 &&
                           !records_equal(have, fragment)) {
                    fail("link %d event %06x: no CRC, lock or lost flag", k, fragment.event);
                }
            } else if (!lenient || (disturbed[k].count(fragment.event) && !unreliable[k])) {
                fail("link %d event %06x: fragment missing", k, fragment.event);
            }
        }

        // An injected CRC error must be flagged on its own fragment
        for (uint32_t event : disturbed[k]) {
            bool flagged = false;
            for (const Fragment& have : got)
                if (have.event == event && (have.flags & 0x1)) flagged = true;
            if (!flagged && !(unreliable[k] && event >= unreliable_from[k]))
                fail("link %d event %06x: injected CRC error not flagged", k, event);
        }

        // After a slip or a stopped clock the link must be back for the last event
        if (injected[k] && !silent[k] && option_flag("expect_rejoin") && !want.empty()) {
            const Fragment& last = want.back();
            bool back = false;
            for (const Fragment& have : got)
                if (have.event == last.event && have.records == last.records && have.closed) back = true;
            if (!back) fail("link %d: did not rejoin for the last event %06x", k, last.event);
        }
        while (g < got.size()) {
            fail("link %d: unexpected fragment for event %06x", k, got[g].event);
            g++;
        }
        if (k < links)
            note("link %d: %zu fragments expected, %zu received, %zu records matched", k,
                 want.size(), got.size(), matched_records);

        // The core's counters account for every record that did not arrive
        bool lenient = unreliable[k] || !disturbed[k].empty() || reset_touches(k);
        if (k < links && counters_read && !lenient) {
            uint64_t out = (expected_counters["clusters_out"][k] - missing_records[k]) & 0xFFFFFFFFu;
            uint64_t dropped = (expected_counters["clusters_dropped"][k] + missing_records[k]) & 0xFFFFFFFFu;
            if (board_counters[k][0] != out || board_counters[k][1] != dropped)
                fail("link %d: clusters out %u and dropped %u, expected %" PRIu64 " and %" PRIu64
                     " (model %" PRIu64 " out, %" PRIu64 " records missing)", k, board_counters[k][0],
                     board_counters[k][1], out, dropped, expected_counters["clusters_out"][k],
                     missing_records[k]);
            if (missing_records[k])
                note("link %d: %" PRIu64 " records missing, drop counter %u", k, missing_records[k],
                     board_counters[k][1]);
        }
    }
    if (finished && !counters_read) fail("core counters were never read");

    // EVENT SUMMARIES
    for (const auto& [event, summary] : summaries) {
        if (!expected_events.count(event)) {
            fail("summary for unexpected event %06x", event);
            continue;
        }
        for (int k = 0; k < 8; k++) {
            if (k >= links) {
                if (summary.state[k] == 0 || summary.records[k] != 0)
                    fail("event %06x: disabled link %d state %u with %u records", event, k,
                         summary.state[k], summary.records[k]);
                continue;
            }
            const Fragment* want = nullptr;
            for (const Fragment& fragment : expected[k])
                if (fragment.event == event) want = &fragment;
            if (silent[k]) {
                if ((summary.state[k] != 1 && summary.state[k] != 2) || summary.records[k] != 0)
                    fail("event %06x: silent link %d has state %u with %u records", event, k,
                         summary.state[k], summary.records[k]);
                continue;
            }
            bool lenient = disturbed[k].count(event) || near_reset(event, k) ||
                           (unreliable[k] && event >= unreliable_from[k]);
            if (lenient) continue;
            size_t records = want ? want->records.size() : 0;
            if (short_fragments[k].count(event)) records = short_fragments[k][event];
            uint32_t blocks = records ? uint32_t((records + 63) / 64) : 1;
            if (summary.state[k] != 0 || summary.records[k] != records || summary.blocks[k] != blocks)
                fail("event %06x link %d: summary state %u, %u blocks, %u records; expected state 0, "
                     "%u blocks, %zu records", event, k, summary.state[k], summary.blocks[k],
                     summary.records[k], blocks, records);
        }
    }
    for (uint32_t event : expected_events)
        if (!summaries.count(event) && !near_reset(event, -1)) fail("no summary for event %06x", event);

    // A link reset inside a fragment closes it with the lock-lost flag, or the
    // builder closes it as lost when the link monitor excludes the link
    if (reset_fragment_event >= 0) {
        int link = atoi(option_text("reset_domain", "").c_str() + 4);
        uint32_t event = uint32_t(reset_fragment_event);
        const Fragment* have = nullptr;
        for (const Fragment& fragment : received[link])
            if (fragment.event == event) have = &fragment;
        if (!have || !have->closed || !(have->flags & 0x82))
            fail("link %d event %06x: fragment in flight at the link reset %s", link, event,
                 !have ? "missing" : !have->closed ? "never closed" : "closed without a lock-lost or lost flag");
        else
            note("link %d event %06x: fragment in flight at the reset closed with flags %04x, %zu records",
                 link, event, have->flags, have->records.size());
        if (!summaries.count(event) || (summaries[event].state[link] != 2 && summaries[event].state[link] != 3))
            fail("event %06x: summary does not give link %d as excluded or lost (state %u)", event, link,
                 summaries.count(event) ? summaries[event].state[link] : 99u);
    }

    // Time stamps in control clocks follow the trigger messages seen by the front-ends
    const Summary* previous = nullptr;
    for (const auto& [event, summary] : summaries) {
        if (previous && trigger_times.count(event) && trigger_times.count(previous->event) &&
            timestamps_comparable(previous->event, event)) {
            double stamped = 20.0e3 * double(uint32_t(summary.time - previous->time));
            double seen = double(trigger_times[event] - trigger_times[previous->event]);
            if (std::abs(stamped - seen) > 1.0e6)
                fail("event %06x: time stamp %.3f us after event %06x, triggers seen %.3f us apart",
                     event, stamped / 1e6, previous->event, seen / 1e6);
        }
        previous = &summary;
    }

    if (sdram_errors) fail("%d SDRAM timing violations", sdram_errors);
    for (const std::string& error : segment.errors) fail("Ethernet: %s", error.c_str());
    if (parsed != stream.size()) fail("%zu stream bytes left unparsed", stream.size() - parsed);
    link_fault_checks();
    reset_outcome_checks();
}

// DPI FUNCTIONS

extern "C" int host_phy_transmit(long long time_ps) {
    now_ps = uint64_t(time_ps);
    segment.now_ps = now_ps;
    while (!steps.empty() && steps.front()()) steps.pop_front();
    client_a.poll();
    client_b.poll();
    service_acks();
    if (session_open && !session_confirmed && now_ps - session_opened_at > 20'000'000) open_session();
    return segment.transmit_cycle();
}

extern "C" void host_phy_receive(int enable, int error, int data, long long time_ps) {
    now_ps = uint64_t(time_ps);
    segment.now_ps = now_ps;
    segment.receive_cycle(enable, error, uint8_t(data));
}

extern "C" void tb_link_note(int link, int kind, int event) {
    link_fault_note(link, kind, event);
    switch (kind) {
    case NOTE_FRAGMENT_START:
        fragments_started[link]++;
        sending_event[link] = event;
        break;
    case NOTE_FRAGMENT_END:
        fragments_finished[link]++;
        last_fragment_end_ps = now_ps;
        break;
    case NOTE_TRIGGER:
        triggers_seen[link]++;
        if (!trigger_times.count(uint32_t(event))) trigger_times[uint32_t(event)] = now_ps;
        break;
    case NOTE_DISTURBED:
        note("link %d: fault injected in the fragment of event %06x", link, event);
        if (event >= 0) disturbed[link].insert(uint32_t(event));
        break;
    case NOTE_DEAD_START:
    case NOTE_SLIP:
    case NOTE_SILENT:
        note("link %d: %s in the fragment of event %06x", link,
             kind == NOTE_SLIP ? "half-word slip" : kind == NOTE_SILENT ? "silent" : "clock stopped",
             event);
        injected[link] = true;
        silent[link] = kind == NOTE_SILENT;
        if (!unreliable[link] || uint32_t(event) < unreliable_from[link]) {
            unreliable[link] = true;
            unreliable_from[link] = uint32_t(event);
        }
        break;
    case NOTE_DEAD_END: note("link %d: clock running again", link); break;
    case NOTE_COMMAND: note("link %d: command %08x", link, event); break;
    case NOTE_LOAD_ERROR: fail("link %d: link file missing or not understood", link); break;
    case NOTE_PARITY_ERROR: fail("link %d: parity error on a trigger or command line", link); break;
    }
}

// A register request is put on the wire for the first receive clock after an
// Ethernet reset, so the receive MAC sees a transfer in its first cycle

extern "C" void tb_reset_released(int domain, int first_cycle_transfer) {
    static const char* names[] = {"memory", "core", "", "", "Ethernet receive"};
    if (!session_open || option_text("reset_domain", "").empty()) return;
    if (domain >= 8)
        note("link %d reset released", domain - 8);
    else
        note("%s reset released%s", names[domain],
             domain == 1 ? (first_cycle_transfer ? ", FIFO word taken in the first core cycle"
                                                 : ", no FIFO word in the first core cycle")
                         : "");
    if (domain == 4 && !first_cycle_probe_sent && option_text("reset_domain", "") == "ethernet") {
        first_cycle_probe_sent = true;
        client_a.start({{false, reg::id, 0}, {false, reg::resend_timeout_us, 0}},
                       [](const auto& answered) {
            reset_time_ps = now_ps;
            ethernet_probe_answered = true;
            ethernet_probe_timeout = answered[1].data;
            note("probe after the Ethernet reset answered: identification %08x, resend timeout %u",
                 answered[0].data, answered[1].data);
            if (answered[0].error || answered[1].error || (answered[0].data >> 16) != 0x7C50)
                fail("probe after the Ethernet reset: identification %08x, errors %d %d",
                     answered[0].data, answered[0].error, answered[1].error);
        }, 0, true);
        note("register request starts on the first receive clock after the reset");
    }
}

// Where the first access after a domain reset landed
static int first_access_cycle[16];
static bool first_access_seen[16];
static int first_access_value[16];

extern "C" void tb_first_access(int domain, int cycle, int value) {
    if (!session_open || option_text("reset_domain", "").empty()) return;
    first_access_seen[domain] = true;
    first_access_cycle[domain] = cycle;
    first_access_value[domain] = value;
    if (domain == 1 && cycle)
        note("core reset: register request %06x reaches the core in cycle %d after the release", value,
             cycle);
    else if (domain == 1)
        note("core reset: no register request within 256 cycles of the release");
    else if (domain == 4)
        note("Ethernet reset: RX_CTL %s on the first receive clock", value ? "high" : "low");
    else if (domain == 0 && cycle)
        note("memory reset: first SDRAM command (RAS CAS WE %d) in cycle %d", value, cycle);
    else if (domain == 0)
        note("memory reset: no SDRAM command within 256 cycles of the release");
    else
        note("link %d reset: pairs %d%d%d on the first link clock", domain - 8, (value >> 2) & 1,
             (value >> 1) & 1, value & 1);
}

struct LinkRate {
    bool reported = false;
    int fragments = 0;
    long long words = 0, written = 0, read = 0;
    double span_ns = 0, slowest = 0;
    int refused = 0, lock_losses = 0;
};
static LinkRate link_rates[8];
extern "C" void tb_link_rate(int link, int fragments, long long words, double span_ns, double slowest,
                             long long written, long long read, int refused, int lock_losses) {
    link_rates[link & 7] = {true, fragments, words, written, read, span_ns, slowest, refused, lock_losses};
}

struct SdramRate {
    bool reported = false;
    long long busy_clocks = 0, clocks = 0, written = 0, read = 0;
    int busiest_write = 0, busiest_read = 0, busiest_total = 0, window_us = 1;
};
static SdramRate sdram_rate;
extern "C" void tb_sdram_rate(long long busy_clocks, long long clocks, long long written, long long read,
                              int busiest_write, int busiest_read, int busiest_total, int window_us) {
    sdram_rate = {true, busy_clocks, clocks, written, read, busiest_write, busiest_read, busiest_total,
                  window_us};
}

// RATE REPORT (+rates)
// Each figure is printed on a RATE line and fails the run below its bound.
// The Ethernet rate of first copies of record datagrams is taken from 1 ms
// after the first datagram to the end of the last fragment at the links, and
// from 50 us after that to the last 5% of the stream, when the ring holds a
// backlog. It is compared with the line limit of the same datagrams (82 bytes
// of preamble, headers, FCS and gap each, 8 ns a byte). The stretch with
// links running is checked only with +rate_ethernet_with_links, because at
// the buffer's capacity the writes take precedence.
static void report_rates() {
    const double link_bound = 60.0;    // M words/s
    for (int k = 0; k < links; k++) {
        const LinkRate& rate = link_rates[k];
        if (!rate.reported || rate.fragments == 0 || rate.span_ns <= 0) {
            fail("link %d: no rate measured", k);
            continue;
        }
        double mean = 1e3 * double(rate.words - rate.fragments) / rate.span_ns;
        printf("RATE link %d: %d fragments, %lld words in %.1f us, %.4f M words/s (slowest fragment "
               "%.4f), FIFO writes %lld, core reads %lld, refused %d, lock losses %d\n", k, rate.fragments,
               rate.words, rate.span_ns / 1e3, mean, rate.slowest, rate.written, rate.read, rate.refused,
               rate.lock_losses);
        if (rate.slowest < link_bound)
            fail("link %d: slowest fragment %.4f M words/s, below %.1f", k, rate.slowest, link_bound);
        if (rate.refused || rate.lock_losses || rate.written != rate.read)
            fail("link %d: %d words refused, %d lock losses, %lld FIFO writes against %lld core reads", k,
                 rate.refused, rate.lock_losses, rate.written, rate.read);
    }
    int flagged = 0;
    uint64_t missing = 0;
    for (int k = 0; k < links; k++) {
        missing += missing_records[k];
        for (const Fragment& fragment : received[k])
            if (fragment.flags & 0x24) flagged++;
    }
    printf("RATE drops: %d fragments flagged for a FIFO truncation or finder drop, %" PRIu64
           " records missing\n", flagged, missing);
    if (option_flag("no_drops") && (flagged || missing))
        fail("%d fragments flagged for drops, %" PRIu64 " records missing", flagged, missing);

    // Ethernet
    uint64_t total = stream.size();
    auto ethernet_rate = [&](const char* name, uint64_t from_ps, uint64_t to_ps, bool required) {
        std::vector<const DatagramTime*> stretch;
        for (const DatagramTime& datagram : datagram_times)
            if (!datagram.resent && datagram.time_ps >= from_ps && datagram.time_ps <= to_ps &&
                datagram.offset + datagram.length <= total * 19 / 20)
                stretch.push_back(&datagram);
        size_t resent = 0;
        for (const DatagramTime& datagram : datagram_times)
            if (datagram.resent && datagram.time_ps >= from_ps && datagram.time_ps <= to_ps) resent++;
        if (stretch.size() < 20) {
            if (required) fail("Ethernet %s: %zu datagrams, too few for a rate", name, stretch.size());
            else printf("RATE ethernet %s: %zu datagrams, too few for a rate\n", name, stretch.size());
            return;
        }
        uint64_t bytes = 0, byte_times = 0, records = 0;
        for (size_t i = 1; i < stretch.size(); i++) {
            bytes += stretch[i]->length;
            byte_times += stretch[i]->length + 82;
            records += stretch[i]->records;
        }
        uint64_t span_ps = stretch.back()->time_ps - stretch.front()->time_ps;
        double measured = 8e6 * double(bytes) / double(span_ps);
        double limit = 1e3 * double(bytes) / double(byte_times);
        printf("RATE ethernet %s: %zu datagrams in %.1f us, %.1f bytes of blocks on average, %.3f M records/s, "
               "%.2f Mb/s, line limit %.2f Mb/s (%.2f%%), %zu resent\n", name, stretch.size() - 1, span_ps / 1e6,
               double(bytes) / double(stretch.size() - 1), 1e6 * double(records) / double(span_ps), measured,
               limit, 100.0 * measured / limit, resent);
        if (required && span_ps > byte_times * 8000)
            fail("Ethernet %s: %.2f Mb/s of blocks, below the line limit of %.2f Mb/s", name, measured, limit);
    };
    uint64_t first_ps = datagram_times.empty() ? 0 : datagram_times.front().time_ps;
    ethernet_rate("with links", first_ps + 1'000'000'000, last_fragment_end_ps,
                  option_flag("rate_ethernet_with_links"));
    ethernet_rate("after links", last_fragment_end_ps + 50'000'000, UINT64_MAX, true);

    // SDRAM
    if (!sdram_rate.reported || sdram_rate.busy_clocks == 0) {
        fail("SDRAM: no rate measured");
        return;
    }
    double efficiency = double(sdram_rate.written + sdram_rate.read) / double(sdram_rate.busy_clocks);
    double capacity = 3.2 * efficiency;
    double window = sdram_rate.window_us * 1e3;
    const double bound = 2.24;         // Gb/s
    printf("RATE sdram: %lld words written, %lld read, %lld busy of %lld clocks, efficiency %.2f%%, "
           "%.3f Gb/s; busiest %d us: writes %.3f, reads %.3f, together %.3f Gb/s\n", sdram_rate.written,
           sdram_rate.read, sdram_rate.busy_clocks, sdram_rate.clocks, 100.0 * efficiency, capacity,
           sdram_rate.window_us, 32.0 * sdram_rate.busiest_write / window, 32.0 * sdram_rate.busiest_read / window,
           32.0 * sdram_rate.busiest_total / window);
    if (capacity < bound)
        fail("SDRAM: %.3f Gb/s at the measured efficiency, below %.2f", capacity, bound);
    if (32.0 * sdram_rate.busiest_total / window < bound)
        fail("SDRAM: busiest %d us moved %.3f Gb/s, below %.2f", sdram_rate.window_us,
             32.0 * sdram_rate.busiest_total / window, bound);
}

static int fifo_peak[8];
static int sdram_words = 0, sdram_busiest_words = 0, sdram_window_us = 1;
extern "C" void tb_fifo_peak(int link, int fill) { fifo_peak[link & 7] = fill; }
extern "C" void tb_sdram_writes(int words, int busiest_words, int window_us) {
    sdram_words = words;
    sdram_busiest_words = busiest_words;
    sdram_window_us = window_us;
}

extern "C" int tb_triggers_allowed() { return triggers_allowed; }
extern "C" void tb_trigger_fired(int count) { triggers_fired = count; }
extern "C" void tb_sdram_errors(int count) { sdram_errors = count; }
extern "C" void tb_board_status(int busy, int) { board_busy = busy; }

// MAIN

int main(int argc, char** argv) {
    auto owned_context = std::make_unique<VerilatedContext>();
    context = owned_context.get();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);

    std::string directory = option_text("case_dir", "");
    std::string scenario = option_text("scenario", "clean");
    uint64_t time_limit_ps = uint64_t(option_number("time_limit_us", 3000)) * 1'000'000;
    double wall_limit = double(option_number("wall_limit_s", 600));
    datagram_loss = unsigned(option_number("datagram_loss", 0));
    ack_loss = unsigned(option_number("ack_loss", 0));
    ack_duplicate = unsigned(option_number("ack_duplicate", 0));
    ack_reorder = unsigned(option_number("ack_reorder", 0));
    random_state ^= uint64_t(option_number("seed", 1)) * 0x2545F4914F6CDD1Dull;
    received.assign(8, {});

    segment.board_ip = board_ip;
    segment.hosts = {&host_a, &host_b};
    host_a.on_datagram = [](const Datagram& datagram) {
        if (datagram.source_ip != board_ip) return;
        if (datagram.destination_port == client_a.port) client_a.receive(datagram);
        else if (datagram.destination_port == host_record_port) receive_records(datagram);
        else if (datagram.destination_port == races::flight_port) races::flight_receive(datagram);
    };
    host_b.on_datagram = [](const Datagram& datagram) {
        if (datagram.destination_port == client_b.port) client_b.receive(datagram);
    };

    if (directory.empty()) fail("no +case_dir given");
    else if (read_case(directory)) build_sequence(scenario);

    auto top = std::make_unique<Vtb_top>(context, "TOP");
    auto wall_start = std::chrono::steady_clock::now();
    bool timed_out = false;
    uint64_t iterations = 0;
    while (!steps.empty()) {
        top->eval();
        if (finished || stream_broken || context->gotFinish()) break;
        if (!top->eventsPending()) {
            fail("simulation ran out of events");
            break;
        }
        context->time(top->nextTimeSlot());
        if (context->time() > time_limit_ps) {
            fail("time limit of %" PRIu64 " us reached", time_limit_ps / 1'000'000);
            timed_out = true;
            break;
        }
        if (++iterations % 200000 == 0 &&
            std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count() >
                wall_limit) {
            fail("wall-clock limit of %.0f s reached", wall_limit);
            timed_out = true;
            break;
        }
    }
    top->final();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

    if (!finished && !timed_out && failures.empty()) fail("sequence did not finish");
    if (!steps.empty() && timed_out) {
        note("sequence stopped with %zu steps left; summaries %zu of %zu, stream %zu bytes", steps.size(),
             summaries.size(), expected_events.size(), stream.size());
        for (int k = 0; k < links; k++)
            note("link %d: triggers seen %d, fragments started %d, finished %d", k, triggers_seen[k],
                 fragments_started[k], fragments_finished[k]);
    }
    if (!directory.empty() && !expected.empty() && !flash_run) check_results();

    // RATES AND FILL
    long fifo_limit = option_number("fifo_peak_limit", 896);
    for (int k = 0; k < links; k++) {
        printf("elastic FIFO peak fill, link %d: %d of 1024\n", k, fifo_peak[k]);
        if (fifo_peak[k] >= fifo_limit)
            fail("link %d: elastic FIFO peak fill %d reaches the limit %ld", k, fifo_peak[k], fifo_limit);
    }
    printf("SDRAM words written %d, busiest %d us %d words (%.3f Gb/s)\n", sdram_words,
           sdram_window_us, sdram_busiest_words, sdram_busiest_words * 32.0 / (sdram_window_us * 1e3));
    if (segment.shortest_gap)
        printf("shortest inter-frame gap from the board: %" PRIu64 " byte times\n", segment.shortest_gap);

    // FIRST CYCLE AFTER A RESET
    std::string reset_domain = option_text("reset_domain", "");
    if (reset_domain == "core" && !first_access_seen[1])
        fail("core reset: the register request was not seen in the core");
    if (reset_domain == "core" && first_access_seen[1] && first_access_cycle[1] == 0)
        fail("core reset: no register request reached the core within 256 cycles of the release");
    if (reset_domain == "ethernet" && !first_access_seen[4])
        fail("Ethernet reset: the release of the receive reset was not seen");
    if (reset_domain == "ethernet" && first_access_seen[4] && (!first_cycle_probe_sent || !first_access_value[4]))
        fail("Ethernet reset: the register request did not start on the first receive clock");
    if (reset_domain.compare(0, 4, "link") == 0 && !first_access_seen[8 + atoi(reset_domain.c_str() + 4)])
        fail("link reset: the release was not seen");

    if (option_flag("rates")) report_rates();

    printf("datagrams %" PRIu64 " (resent %" PRIu64 ", dropped by host %" PRIu64 ", past a gap %" PRIu64
           "), acknowledges %" PRIu64 ", stream %zu bytes, summaries %zu, triggers %d\n",
           datagrams, resent_datagrams, dropped_datagrams, gap_datagrams, acks_sent, stream.size(),
           summaries.size(), triggers_fired);
    printf("simulated %.1f us in %.1f s wall time, SDRAM violations %d\n", context->time() / 1e6, wall,
           sdram_errors);
#if VM_COVERAGE
    VerilatedCov::write(option_text("coverage_file", "coverage.dat").c_str());
#endif
    if (!failures.empty()) {
        printf("RESULT FAIL (%zu failures)\n", failures.size());
        return 1;
    }
    printf("RESULT PASS\n");
    return 0;
}
