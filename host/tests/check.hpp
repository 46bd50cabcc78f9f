#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

namespace check {

struct Case {
  std::string name;
  std::function<void()> body;
};

inline std::vector<Case>& cases() {
  static std::vector<Case> list;
  return list;
}

inline int& failures() {
  static int count = 0;
  return count;
}

struct Register {
  Register(const char* name, std::function<void()> body) { cases().push_back({name, std::move(body)}); }
};

inline void fail(const char* file, int line, const std::string& text) {
  ++failures();
  std::printf("  %s:%d: %s\n", file, line, text.c_str());
}

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* expression, const char* file, int line) {
  if (actual == static_cast<A>(expected)) return;
  std::ostringstream text;
  text << expression << " is " << +actual << ", expected " << +expected;
  fail(file, line, text.str());
}

// runs the cases named on the command line, or all of them
inline int run(int argc, char** argv) {
  int passed = 0;
  int failed = 0;
  for (const Case& test : cases()) {
    if (argc > 1) {
      bool wanted = false;
      for (int i = 1; i < argc; ++i) wanted |= test.name == argv[i];
      if (!wanted) continue;
    }
    int before = failures();
    test.body();
    bool ok = failures() == before;
    std::printf("%s: %s\n", test.name.c_str(), ok ? "pass" : "fail");
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace check

#define TEST(name)                                              \
  static void name();                                           \
  static check::Register register_##name(#name, name);          \
  static void name()

#define CHECK(condition) \
  ((condition) ? (void)0 : check::fail(__FILE__, __LINE__, "failed: " #condition))

#define CHECK_EQUAL(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)
