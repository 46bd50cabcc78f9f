#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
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

// With CHECK_WRONG=N in the environment the N-th check made takes a wrong expectation, so that every check can
// be seen to fail once. The count of checks made is printed at the end.
inline long& checks_made() {
  static long count = 0;
  return count;
}

inline bool wrong_now(const char* file, int line) {
  static const long wrong = std::getenv("CHECK_WRONG") ? std::atol(std::getenv("CHECK_WRONG")) : 0;
  if (++checks_made() != wrong) return false;
  std::printf("  %s:%d: wrong expectation\n", file, line);
  return true;
}

inline void verdict(bool condition, const char* expression, const char* file, int line) {
  if (wrong_now(file, line)) condition = !condition;
  if (!condition) fail(file, line, std::string("failed: ") + expression);
}

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* expression, const char* file, int line) {
  A wanted = static_cast<A>(expected);
  if (wrong_now(file, line)) wanted = static_cast<A>(wanted + 1);
  if (actual == wanted) return;
  std::ostringstream text;
  text << expression << " is " << +actual << ", expected " << +wanted;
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
  if (std::getenv("CHECK_WRONG")) std::printf("checks made: %ld\n", checks_made());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace check

#define TEST(name)                                              \
  static void name();                                           \
  static check::Register register_##name(#name, name);          \
  static void name()

#define CHECK(condition) check::verdict(bool(condition), #condition, __FILE__, __LINE__)

#define CHECK_EQUAL(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)
