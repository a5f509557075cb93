// SHELL MAP SCENARIO
// Included by harness.cpp ahead of build_sequence. After the records of the
// case have arrived and been acknowledged, the host drives PHY management
// frames, then reads every shell register, checks each answer against the
// register tables of the interface document, and dumps the answers for
// tb/top/compare_shell_maps.py, which compares the images.

#pragma once

// PHY MODEL ERRORS

static int mdio_errors = 0;

extern "C" void tb_mdio_errors(int count) {
    if (count > mdio_errors) fail("MDIO PHY model: %d frame errors", count);
    mdio_errors = count;
}

// PHY MANAGEMENT OVER THE REGISTER BUS

namespace shell {

constexpr uint32_t mdio_command = 0x000010;
constexpr uint32_t mdio_data = 0x000011;
constexpr uint32_t phy_address = 1;
constexpr uint32_t phy_identifier = 0x7C500D10;

static uint32_t mdio_frame(bool write, uint32_t phy, uint32_t reg, uint32_t data) {
    return (uint32_t(write) << 26) | (phy << 21) | (reg << 16) | (data & 0xFFFF);
}

// Starts one frame, polls MDIO_COMMAND until it is done, and reads MDIO_DATA
static void queue_mdio(bool write, uint32_t reg, uint32_t data, int64_t expect_data) {
    std::string what = std::string("MDIO ") + (write ? "write" : "read") + " of PHY register " +
                       std::to_string(reg);
    steps.push_back(run_request(client_a, {{true, mdio_command, mdio_frame(write, phy_address, reg, data)}},
                                expect_no_error(what)));
    auto polls = std::make_shared<int>(0);
    auto done = std::make_shared<bool>(false);
    steps.push_back([polls, done, what] {
        if (*done) return true;
        if (client_a.waiting) return false;
        if (++*polls > 40) {
            fail("%s: MDIO_COMMAND still busy after 40 polls", what.c_str());
            return true;
        }
        client_a.start({{false, mdio_command, 0}}, [done, what](const auto& answered) {
            if (answered[0].error || (answered[0].data & ~1u))
                fail("%s: MDIO_COMMAND reads %08x, error %d", what.c_str(), answered[0].data,
                     answered[0].error);
            if (!(answered[0].data & 1)) *done = true;
        });
        return false;
    });
    if (expect_data < 0) return;
    steps.push_back(run_request(client_a, {{false, mdio_data, 0}}, [what, expect_data](const auto& answered) {
        note("%s: MDIO_DATA %04x", what.c_str(), answered[0].data);
        if (answered[0].error || answered[0].data != uint32_t(expect_data))
            fail("%s: MDIO_DATA reads %08x, error %d, expected %04x", what.c_str(), answered[0].data,
                 answered[0].error, uint32_t(expect_data));
    }));
}

// REGISTER TABLE
// Each entry is one register of the interface document, with the bits it may
// set. The checks of values that depend on the run follow the reads.
struct Entry {
    uint32_t address;
    const char* name;
    uint32_t mask;
};

static const std::vector<Entry> table = {
    {0x000000, "ID", 0xFFFFFFFF}, {0x000001, "RUN_CONTROL", 0x3}, {0x000002, "RESET", 0},
    {0x000003, "STATUS", 0x7F}, {0x000004, "SCRATCH", 0xFFFFFFFF},
    {0x000010, "MDIO_COMMAND", 0x1}, {0x000011, "MDIO_DATA", 0xFFFF},
    {0x000100, "DEAD_TIME", 0xFFFF}, {0x000101, "NEXT_EVENT", 0xFFFFFF},
    {0x000102, "TRIGGERS_ACCEPTED", 0xFFFFFFFF}, {0x000103, "TRIGGERS_BUSY", 0xFFFFFFFF},
    {0x000104, "TRIGGERS_DEAD", 0xFFFFFFFF}, {0x000105, "TIMESTAMP", 0xFFFFFFFF},
    {0x000106, "COMMAND", 0x1}, {0x000107, "BUSY_STATUS", 0x3F}, {0x000110, "LINK_STATUS", 0xFFFFFF},
    {0x000111, "LINK_ENABLE", 0xFF}, {0x000112, "STABLE_TIME", 0xFFFF},
    {0x000118, "EXCLUSIONS 0", 0xFFFF}, {0x000119, "EXCLUSIONS 1", 0xFFFF},
    {0x00011A, "EXCLUSIONS 2", 0xFFFF}, {0x00011B, "EXCLUSIONS 3", 0xFFFF},
    {0x00011C, "EXCLUSIONS 4", 0xFFFF}, {0x00011D, "EXCLUSIONS 5", 0xFFFF},
    {0x00011E, "EXCLUSIONS 6", 0xFFFF}, {0x00011F, "EXCLUSIONS 7", 0xFFFF},

    {0x000200, "BUFFER_STATUS", 0x7}, {0x000201, "WRITE_POINTER", 0xFFFFFF},
    {0x000202, "SEND_POINTER", 0xFFFFFF}, {0x000203, "ACK_POINTER", 0xFFFFFF},
    {0x000204, "RING_FILL", 0xFFFFFF}, {0x000205, "RING_PEAK", 0xFFFFFF},
    {0x000206, "BUSY_TIME", 0xFFFFFFFF}, {0x000207, "WAIT_TIME", 0xFFFFFFFF},
    {0x000208, "BLOCKS_WRITTEN", 0xFFFFFFFF}, {0x000209, "READ_REQUESTS", 0xFFFFFFFF},
    {0x00020A, "REFUSED_TRIGGERS", 0xFFFFFFFF},

    {0x000300, "MAC_HIGH", 0xFFFF}, {0x000301, "MAC_LOW", 0xFFFFFFFF},
    {0x000302, "BOARD_IP", 0xFFFFFFFF}, {0x000303, "RECORD_PORT", 0xFFFF},
    {0x000304, "REGISTER_PORT", 0xFFFF}, {0x000305, "RESEND_TIMEOUT", 0xFFFF},
    {0x000306, "WINDOW", 0xFFFFFF}, {0x000308, "SESSION", 0xFFFFFFFF},
    {0x000309, "SESSION_OPEN", 0x1}, {0x00030A, "ACK_POINTER", 0xFFFFFF},
    {0x00030B, "SEND_POINTER", 0xFFFFFF}, {0x00030C, "WRITE_POINTER", 0xFFFFFF},
    {0x00030D, "HOST_IP", 0xFFFFFFFF}, {0x00030E, "HOST_PORT", 0xFFFF},
    {0x000310, "FRAMES_USED", 0xFFFFFFFF}, {0x000311, "FRAMES_IGNORED", 0xFFFFFFFF},
    {0x000312, "FRAMES_BAD", 0xFFFFFFFF}, {0x000313, "FRAMES_LOST", 0xFFFFFFFF},
    {0x000314, "ARP_REPLIES", 0xFFFFFFFF}, {0x000315, "REQUESTS_RUN", 0xFFFFFFFF},
    {0x000316, "REQUESTS_REPLAYED", 0xFFFFFFFF}, {0x000317, "DATAGRAMS_SENT", 0xFFFFFFFF},
    {0x000318, "ACKS_TAKEN", 0xFFFFFFFF}, {0x000319, "ACKS_DROPPED", 0xFFFFFFFF},
    {0x00031A, "SESSIONS_OPENED", 0xFFFFFFFF}, {0x00031B, "OPENS_REFUSED", 0xFFFFFFFF},
    {0x00031C, "RESEND_TIMEOUTS", 0xFFFFFFFF}, {0x00031D, "DATAGRAMS_RESENT", 0xFFFFFFFF},
    {0x00031E, "RING_FORMAT_ERRORS", 0xFFFFFFFF}, {0x00031F, "TX_UNDERRUNS", 0xFFFFFFFF},

    {0x000400, "FLASH_COMMAND", 0xF7}, {0x000401, "FLASH_ADDRESS", 0xFFFFFF},
    {0x000402, "FLASH_STATUS", 0xFF}, {0x000403, "FLASH_ID", 0xFFFFFF},
    {0x000404, "FLASH_REFUSED", 0xFFFFFFFF}, {0x000405, "RELOAD", 0x1},
    {0x000406, "FLASH_PROTECTED", 0xFFFFFF},

    {0x001800, "RECORD_LIMIT", 0x7FFF}, {0x001801, "EVENT_TIMEOUT", 0xFFFF},
    {0x001802, "REJOIN_TIME", 0xFFFF}, {0x001803, "BUSY_RESERVE", 0xFF},
    {0x001804, "EVENT_STATUS", 0x3F8}, {0x001805, "RESERVE_WORDS", 0x1FFFFFFF},
    {0x001806, "OLDEST_EVENT", 0xFFFFFF}, {0x001807, "BUILDER_NEXT_EVENT", 0xFFFFFF},
    {0x001808, "LINK_STATE 0", 0xF3FFFFFF}, {0x001809, "LINK_STATE 1", 0xF3FFFFFF},
    {0x00180A, "LINK_STATE 2", 0xF3FFFFFF}, {0x00180B, "LINK_STATE 3", 0xF3FFFFFF},
    {0x00180C, "LINK_STATE 4", 0xF3FFFFFF}, {0x00180D, "LINK_STATE 5", 0xF3FFFFFF},
    {0x00180E, "LINK_STATE 6", 0xF3FFFFFF}, {0x00180F, "LINK_STATE 7", 0xF3FFFFFF},
    {0x001810, "RECORDS_WRITTEN", 0xFFFFFFFF}, {0x001811, "RECORDS_OVER_LIMIT", 0xFFFFFFFF},
    {0x001812, "BLOCKS_WRITTEN", 0xFFFFFFFF}, {0x001813, "SUMMARIES_WRITTEN", 0xFFFFFFFF},
    {0x001814, "FRAGMENTS_DISCARDED", 0xFFFFFFFF}, {0x001815, "MISMATCHES", 0xFFFFFFFF},
    {0x001816, "TIMEOUTS", 0xFFFFFFFF}, {0x001817, "BUILDER_EXCLUSIONS", 0xFFFFFFFF},
    {0x001818, "TRIGGER_ERRORS", 0xFFFFFFFF},
};

// BUFFER_CLEAR is write-only (no "reads 0" in its access), so a read of it
// answers an error like an unknown address.
// The flash page buffer is RAM without a reset value, so only its answer is checked
static bool flash_page(uint32_t address) { return address >= 0x000440 && address <= 0x00047F; }

// Addresses read: the control, buffer, Ethernet, flash and event builder
// windows whole, the histogram registers, and one address in each gap
static std::vector<uint32_t> addresses() {
    std::vector<uint32_t> list;
    for (uint32_t window : {0x000000u, 0x000100u, 0x000200u, 0x000300u, 0x000400u, 0x001800u})
        for (uint32_t offset = 0; offset < 0x100; offset++) list.push_back(window + offset);
    for (uint32_t address : {0x008000u, 0x008001u, 0x008002u, 0x000500u, 0x000FFFu, 0x001900u,
                             0x007FFFu, 0x010000u, 0x800000u, 0xFFFFFFu})
        list.push_back(address);
    return list;
}

struct Answer {
    bool error;
    uint32_t data;
    uint64_t replies_before;     // register replies the host had seen when the read was sent
};

static std::map<uint32_t, Answer> answers;

static const Entry* find(uint32_t address) {
    for (const Entry& entry : table)
        if (entry.address == address) return &entry;
    return nullptr;
}

static uint32_t value(uint32_t address) { return answers.count(address) ? answers[address].data : 0; }

static void expect_value(uint32_t address, uint64_t want, const char* rule) {
    if (!answers.count(address) || answers[address].error) return;
    if (answers[address].data != uint32_t(want))
        fail("shell map %06x %s reads %08x (%u), expected %08x (%u): %s", address, find(address)->name,
             answers[address].data, answers[address].data, uint32_t(want), uint32_t(want), rule);
}

static void expect_true(uint32_t address, bool condition, const char* rule) {
    if (!answers.count(address) || answers[address].error) return;
    if (!condition)
        fail("shell map %06x %s reads %08x (%u): %s", address, find(address)->name, answers[address].data,
             answers[address].data, rule);
}

// Ring words a fragment at record limit L can take, as the specification's
// "Event building" section gives S
static uint64_t largest_event(uint64_t limit) {
    return 8 * (3 * limit + 2 * ((limit + 63) / 64)) + 10;
}

static void check_answers(int variant) {
    // Answers and fields
    for (const auto& [address, answer] : answers) {
        const Entry* entry = find(address);
        bool histogram = address >= 0x008000 && address <= 0x008002;
        bool exists = entry || flash_page(address) || (histogram && variant == 1);
        if (exists && answer.error) fail("shell map %06x %s answered an error", address,
                                         entry ? entry->name : histogram ? "histogram" : "FLASH_PAGE");
        if (!exists && !answer.error) fail("shell map %06x names no register and answered %08x without an error",
                                           address, answer.data);
        if (entry && !answer.error && (answer.data & ~entry->mask))
            fail("shell map %06x %s reads %08x, bits outside %08x are set", address, entry->name, answer.data,
                 entry->mask);
    }

    // Identification, run control and trigger counters
    uint32_t mask = (1u << links) - 1;
    uint32_t events = uint32_t(config["events"]);
    expect_value(0x000000, 0x7C500100u | uint32_t(variant), "magic, version 1 and the image variant");
    expect_value(0x000001, 1, "run enable set for the run");
    expect_value(0x000002, 0, "RESET reads 0");
    expect_value(0x000003, 0x7F, "every domain and the PHY out of reset");
    expect_value(0x000004, 0, "SCRATCH untouched");
    expect_value(0x000010, 0, "no MDIO frame under way");
    expect_value(0x000011, 0x0DE1, "data of the last read frame, PHY register 4 read back");
    expect_value(0x000100, 50, "DEAD_TIME default");
    expect_value(0x000101, events, "NEXT_EVENT after the events of the case");
    expect_value(0x000102, uint32_t(triggers_fired), "one accepted trigger per event fired");
    expect_value(0x000103, 0, "the trigger source waits for busy to fall");
    expect_value(0x000104, 0, "triggers are spaced beyond the dead time");
    expect_true(0x000105, value(0x000105) != 0 && value(0x000105) <= now_ps / 20000,
                "TIMESTAMP counts control clocks since the control reset");
    expect_value(0x000106, 0, "no command message on the line");
    expect_value(0x000107, 0, "not busy in a run with an empty ring");
    expect_value(0x000110, 0xFFFF00u | mask, "every link clocked and locked, the case links included");
    expect_value(0x000111, mask, "LINK_ENABLE as written");
    expect_value(0x000112, 1, "STABLE_TIME default");
    // A link the host disables after it was included counts one exclusion
    for (uint32_t k = 0; k < 8; k++)
        expect_value(0x000118 + k, k < uint32_t(links) ? 0 : 1,
                     k < uint32_t(links) ? "no case link lost in a clean run"
                                         : "one exclusion when LINK_ENABLE took the link out");

    // Buffer manager, against the sender's and the builder's own registers
    expect_value(0x000200, 0x3, "initialised, ring empty, reserve not busy");
    expect_value(0x000201, value(0x00030C), "buffer and sender write pointers agree at rest");
    expect_true(0x000202, (value(0x000202) & 0x7FFFFF) == (value(0x00030B) & 0x7FFFFF),
                "the last read request ends at the sender's send pointer");
    expect_value(0x000203, value(0x00030A), "buffer and sender acknowledge pointers agree at rest");
    expect_value(0x000204, 0, "every word acknowledged");
    expect_true(0x000205, value(0x000205) > 0 && value(0x000205) <= stream.size() / 4,
                "RING_PEAK within the words the host received");
    expect_true(0x000206, value(0x000206) <= now_ps / 1000000, "BUSY_TIME within the time run");
    expect_value(0x000207, 0, "the ring never ran short of space");
    expect_value(0x000208, uint64_t(value(0x001812)) + value(0x001813),
                 "blocks in the ring are the builder's record blocks and summaries");
    expect_true(0x000209, value(0x000209) >= 1, "the sender read the ring");
    expect_true(0x00020A, value(0x00020A) <= value(0x000103),
                "triggers refused by the reserve are among the triggers refused while busy");

    // Ethernet and transport
    expect_value(0x000300, 0x0200, "MAC_HIGH default");
    expect_value(0x000301, 0x00545043, "MAC_LOW default");
    expect_value(0x000302, 0xC0A80114, "BOARD_IP default");
    expect_value(0x000303, 31000, "RECORD_PORT default");
    expect_value(0x000304, 31001, "REGISTER_PORT default");
    expect_value(0x000305, uint32_t(option_number("resend_us", 100)), "RESEND_TIMEOUT as written");
    expect_value(0x000306, 262144, "WINDOW default");
    expect_value(0x000308, session, "the host's session");
    expect_value(0x000309, 1, "session open");
    expect_value(0x00030B, value(0x00030C), "everything written has been sent");
    expect_value(0x00030A, value(0x00030C), "everything sent has been acknowledged");
    expect_value(0x00030D, host_a.ip, "HOST_IP of the host that opened the session");
    expect_value(0x00030E, host_record_port, "HOST_PORT of the host that opened the session");
    expect_value(0x000312, 0, "no bad frame sent");
    expect_value(0x000313, 0, "no frame lost");
    expect_true(0x000314, value(0x000314) >= 1, "the host's ARP request answered");
    expect_true(0x000315, value(0x000315) >= answers[0x000315].replies_before &&
                value(0x000315) <= answers[0x000315].replies_before + 1,
                "REQUESTS_RUN counts the requests the host sent");
    expect_value(0x000316, 0, "no request repeated");
    expect_value(0x000317, uint32_t(datagrams), "every datagram sent reached the host");
    expect_value(uint32_t(0x000318), uint64_t(acks_sent) - value(0x000319),
                 "every acknowledge sent is taken or dropped");
    expect_value(0x00031A, 1, "one session opened");
    expect_value(0x00031C, 0, "no resend timeout");
    expect_value(0x00031D, 0, "no datagram resent");
    expect_value(0x00031E, 0, "no ring format error");
    expect_value(0x00031F, 0, "no transmit underrun");

    // Flash, untouched since the control reset
    expect_value(0x000400, 0, "no flash operation since reset");
    expect_value(0x000401, 0, "FLASH_ADDRESS reset value");
    expect_value(0x000404, 0, "nothing refused");
    expect_value(0x000405, 0, "no reload pending");
    expect_value(0x000406, 0x400000, "first byte address outside the golden image");

    // Event builder
    uint64_t limit = uint64_t(config["record_limit"]);
    expect_value(0x001800, limit, "RECORD_LIMIT as written");
    expect_value(0x001801, uint32_t(option_number("event_timeout", 20000)), "EVENT_TIMEOUT");
    expect_value(0x001802, uint32_t(option_number("rejoin_time", 100)), "REJOIN_TIME");
    expect_value(0x001803, 2, "BUSY_RESERVE default");
    expect_value(0x001804, 0, "no slot in use, reserve not busy");
    expect_value(0x001805, 3 * largest_event(limit) + 9216, "(n + 1 + k) S + 9,216 with n = 0, k = 2");
    expect_value(0x001806, events, "every event summarized");
    expect_value(0x001807, events, "builder idle");
    for (uint32_t k = 0; k < uint32_t(links); k++)
        expect_value(0x001808 + k, events, "included, no timeouts, expecting the next event");
    uint64_t records = 0, blocks = 0;
    for (const auto& list : received)
        for (const Fragment& fragment : list) {
            records += fragment.records.size();
            blocks += fragment.blocks;
        }
    expect_value(0x001810, records, "records received by the host");
    expect_value(0x001812, blocks, "record blocks received by the host");
    expect_value(0x001813, summaries.size(), "summaries received by the host");
    expect_value(0x001814, 0, "no fragment discarded");
    expect_value(0x001815, 0, "no mismatch");
    expect_value(0x001816, 0, "no timeout");
    expect_value(0x001818, 0, "no trigger error");
}

static void write_dump(int variant) {
    std::string path = option_text("shell_map_dump", "");
    if (path.empty()) {
        fail("shell map: no +shell_map_dump file given");
        return;
    }
    FILE* file = fopen(path.c_str(), "w");
    if (!file) {
        fail("shell map: cannot write %s", path.c_str());
        return;
    }
    fprintf(file, "# variant %d, %zu addresses\n", variant, answers.size());
    for (const auto& [address, answer] : answers) {
        const Entry* entry = find(address);
        if (answer.error) fprintf(file, "%06x error\n", address);
        else fprintf(file, "%06x %08x %s\n", address, answer.data, entry ? entry->name : "");
    }
    fclose(file);
    note("shell map: %zu answers written to %s", answers.size(), path.c_str());
}

}  // namespace shell

static void shell_map_steps(int variant) {
    // PHY identifier, then a write and read back through the PHY model
    shell::queue_mdio(false, 2, 0, shell::phy_identifier >> 16);
    shell::queue_mdio(false, 3, 0, shell::phy_identifier & 0xFFFF);
    shell::queue_mdio(true, 4, 0x0DE1, -1);
    shell::queue_mdio(false, 4, 0, 0x0DE1);

    // Every shell register, 32 reads a request
    std::vector<uint32_t> list = shell::addresses();
    for (size_t first = 0; first < list.size(); first += 32) {
        std::vector<Operation> reads;
        for (size_t i = first; i < std::min(list.size(), first + 32); i++) reads.push_back({false, list[i], 0});
        auto replies_before = std::make_shared<uint64_t>(0);
        auto started = std::make_shared<bool>(false);
        steps.push_back([reads, replies_before, started] {
            if (!*started) {
                if (client_a.waiting) return false;
                *replies_before = client_a.replies;
                client_a.start(reads, [replies_before](const auto& answered) {
                    for (const Operation& operation : answered)
                        shell::answers[operation.address] = {operation.error, operation.data, *replies_before};
                });
                *started = true;
                return false;
            }
            return !client_a.waiting;
        });
    }
    steps.push_back([variant] {
        shell::check_answers(variant);
        shell::write_dump(variant);
        return true;
    });
}
